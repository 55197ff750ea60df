==================================
Corsham-VCAT interface description
==================================

1 Ports
=======

The chip has 80 signal ports. The telecom and POS-PHY ports are sampled and
launched on the rising edge of ``line_clk``, and the SPI ports on the rising
edge of ``spi_clk``. Every input is registered in the first flop after its pad,
and every output comes straight from a flop. The ports are listed below in pad
order within each side (specification, section 2).

===================  ===  =====  ======  =====  ============================================
Port                 Dir  Width  Clock   Side   Function
===================  ===  =====  ======  =====  ============================================
``drop_data[7:0]``   in   8      line    west   drop byte
``drop_spe``         in   1      line    west   high on every VC-12 byte of the drop bus
``drop_v5``          in   1      line    west   high on a member's V5 byte
``drop_c1j1``        in   1      line    west   high for one cycle at row 0, column 0
``add_spe``          in   1      line    west   high on every VC-12 position of the add
                                                frame, checked only
``add_c1j1``         in   1      line    west   high for one cycle at row 0, column 0 of
                                                the add frame
``add_v5``           out  1      line    west   high on the V5 byte of every member
``add_data[7:0]``    out  8      line    west   add byte
``spi_clk``          in   1      clock   north  SPI clock, up to 10 MHz, only inside frames
``spi_cs_n``         in   1      spi     north  SPI frame, active low, high clears the
                                                frame logic
``spi_mosi``         in   1      spi     north  SPI data in, scan enable in the test modes
``spi_miso``         out  1      spi     north  SPI data out, low outside read data
``rst_n``            in   1      async   north  chip reset, active low
``test_mode``        in   1      static  north  1 selects the scan modes
``core_clk``         in   1      clock   north  CORE clock, 118 MHz, scan clock in the test
                                                modes
``line_clk``         in   1      clock   north  line clock from the framer, 19.44 MHz
``rx_enb_n``         in   1      line    south  receive enable, low while the switch takes
                                                words
``rx_adr[2:0]``      in   3      line    south  receive group address, polling and
                                                selection
``rx_data[15:0]``    out  16     line    south  receive word, first byte on 15:8, scan
                                                outputs on 7:0 in the test modes
``rx_mod``           out  1      line    south  with ``rx_eop``, only ``rx_data[15:8]`` is
                                                valid
``rx_sop``           out  1      line    south  first word of a frame
``rx_eop``           out  1      line    south  last word of a frame
``rx_err``           out  1      line    south  with ``rx_eop``, the frame is in error
``rx_val``           out  1      line    south  receive outputs are valid
``rx_prpa``          out  1      line    south  receive data available for the polled group
``tx_adr[2:0]``      in   3      line    south  transmit group address, polling and
                                                selection
``tx_ptpa``          out  1      line    south  transmit space available for the polled
                                                group
``tx_enb_n``         in   1      line    east   transmit enable, low while the switch sends
                                                words
``tx_sop``           in   1      line    east   first word of a frame
``tx_eop``           in   1      line    east   last word of a frame
``tx_mod``           in   1      line    east   with ``tx_eop``, only ``tx_data[15:8]`` is
                                                valid
``tx_data[15:0]``    in   16     line    east   transmit word, first byte on 15:8, scan
                                                inputs on 7:0 in the test modes
===================  ===  =====  ======  =====  ============================================

2 Bus protocols
===============

2.1 Telecom buses
-----------------

The drop and add buses follow the frame structure of the specification
(section 6). The drop bus is described there. On the add side, if
``add_c1j1`` is high in cycle *n*, the chip drives ``add_data`` and ``add_v5``
for position *p* in cycle *n* + *p* + 3. Positions that are not VC-12 bytes
carry 0, and ``add_v5`` is high once per member and 500 us multiframe, on the
first VC-12 byte of TU frame 1. Output starts at the first ``add_c1j1`` after
reset for which the add path is ready. After a slip, or while the add path is
not running, ``add_data`` and ``add_v5`` are low until the next frame start.

2.2 POS-PHY transmit
--------------------

The switch polls a group by driving its address on ``tx_adr``. ``tx_ptpa`` in
the cycle after edge *k* gives the status of the group whose address was
sampled at edge *k*. Groups 0 to 3 have addresses 0 to 3, and ``tx_ptpa`` is
low when addresses 4 to 7 are polled. A CORE or LINE reset clears it at once,
and it stays low until two ``line_clk`` edges after both domains are out of
reset.

The switch selects a group at the first edge at which ``tx_enb_n`` is low
after being high, with the address on ``tx_adr`` at that edge. The word on
``tx_data`` at that edge is the first of the transfer, and one more word is
taken at every following edge with ``tx_enb_n`` low. The switch may poll other
addresses meanwhile. It may select a group only on a ``tx_ptpa`` sample high
that was taken after its previous selection of the group, and may then send at
most 32 words (64 bytes). A burst may end one frame and start the next. A
transfer selected at address 4 to 7 is taken from the bus and discarded whole,
with its ``tx_sop`` and ``tx_eop``, so no group's buffer, counters or open
frame change. After a reset the
port takes words only after it has seen ``tx_enb_n`` high and then low, and
from the start of a CORE or LINE reset a group stores no word until its next
``tx_sop``.

``tx_sop`` marks the first word of a frame and ``tx_eop`` the last, with
``tx_mod`` high when only its first byte is valid. The frames that the chip
refuses are listed in the specification (section 11.3).

2.3 POS-PHY receive
-------------------

The switch polls with ``rx_adr``. ``rx_prpa`` is registered and gives the
status of the group whose address was sampled at the previous edge, with the
same latency as ``tx_ptpa``. It is low when addresses 4 to 7 are polled and
while either domain is in reset. The conditions that assert it are in the
specification (section 12.4).

The switch selects a group at the first edge at which ``rx_enb_n`` is low
after being high, with the address on ``rx_adr`` at that edge. It selects a
group only on an ``rx_prpa`` sample high that it took after its previous
transfer of that group ended, because a sample taken earlier can still show
the words of that transfer. The switch may poll other addresses during a
transfer and its pauses, and only ``rx_adr`` at a selecting edge counts.
The chip then fetches up to 16 words of that group and drives each word, with
``rx_val`` high, in the cycle after an edge with ``rx_enb_n`` low at which the
word is ready. While ``rx_enb_n`` stays low, the first word comes at most 9
``line_clk`` cycles after the selecting edge. The bound is set by the two
synchronizers of the crossing, the wait for the group's read slot in the CORE
and the start on two words (specification, section 12.4). A transfer ends
with the first of these words:

* the 16th word,
* a word with ``rx_eop``,
* the word that leaves the group's queue empty when the chip reads it.

The third end carries no mark on the bus. After the first word the chip
drives a word after every edge with ``rx_enb_n`` low until the last word, so
the switch sees the end of a transfer as the first cycle in which ``rx_val``
is low after an edge with ``rx_enb_n`` low. After a word that ends a transfer
without a mark, the next edge with ``rx_enb_n`` low is not a selection, also
after a pause, and the transfer ends there as the switch sees it. Words that arrive in the queue after the last read wait
for the next selection, so a transfer never waits for line data.

A selection of a group with no words ready ends, with no word, within the
time of a first word. A selection at address 4 to 7 gives no word, ``rx_val``
stays low, and the next selection is taken at the next edge at which
``rx_enb_n`` is low after being high. While ``rx_enb_n`` is high the transfer
pauses, and a new selection is taken only after the transfer has ended.

The first word of a transfer can be a frame start that the chip held for the
group after a LINE reset (section 2.4). It counts as one of the 16 words.

``rx_err`` is high only with ``rx_eop``. A frame ends with ``rx_err`` for a
pFCS error, filler from a failed member, an oversize frame, a full queue or a
reset that interrupted it. The word that closes a frame cut by a reset carries
``rx_eop`` and ``rx_err`` with data 0.

2.4 Requests that meet
----------------------

The outcomes where two requests meet on one address or resource are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Register access to the context SRAM against traffic
     - The access is served in slot cycle c5, between one slot's write-back
       and the next slot's read, so traffic never loses an update. A read
       returns the raw word, and a write is a single masked slice write that
       the member's next slot sees. A member whose sink is disabled is not
       tracked, so its context word is stable, and software writes a context
       word only then. A read of a tracked member returns each slice as it
       stood in its own c5.
   * - Alarm clear against the member's own update
     - A clear of ``MEMBER_ALARMS`` is a masked write of zeros in c5, after
       the slot's write-back. An alarm whose condition still holds is set
       again by the member's next byte.
   * - LCAS command against the decision pass
     - A command written during the pass that follows ``add_packet_start`` is
       held. When the pass ends it is checked like a new command and, if
       accepted, becomes the group's pending command, which is taken at the
       next boundary at the earliest. A second command written in the same
       pass is rejected and sets the group's rejected bit. A command that
       meets the boundary taking the previous one of its group is kept as the
       new pending command.
   * - LCAS command against member failure
     - The command is checked against the state before the boundary. A
       remove of a failing member proceeds like any other. An add of a failing
       member leaves it in ADD until its MST is OK. A member that fails while
       its group waits for RS-Ack keeps its state until the wait ends, because
       MST is not used during the wait (specification, section 9.4).
   * - Two LCAS commands for one group
     - The group holds one pending command. A second command, written while
       the first is pending, is rejected and sets the group's rejected bit.
       The pending ADD member of a group finishes before the next add is
       taken, and a pending remove is taken even then.
   * - Configuration write against a running member
     - A write to a member whose LCAS source is busy is ignored. A group or
       SQ change is accepted only for an idle member, with both enables off
       and in no table. Otherwise the enables are still written, and group and
       SQ are kept. A write whose group field is 4 to 7 is ignored whole.
       Each refusal sets the rejected bit of the member's group (section
       4.7).
   * - ``rst_n`` or a soft reset against a POS-PHY transfer
     - No port accepts a transfer while the logic behind it is in reset.
       ``tx_ptpa`` and ``rx_prpa`` are low, and ``tx_ptpa`` stays low until
       two ``line_clk`` edges after both domains are out of reset. The open
       transmit frame of every group is discarded, and the port takes words
       again only after ``tx_enb_n`` high then low. A CORE reset or ``rst_n``
       clears ``ABORTED``, so the frame that it discards is not counted, and
       a LINE reset alone counts it. After a CORE or LINE reset alone, a
       receive frame open at the switch is closed at the group's next
       selection by one word carrying ``rx_eop`` and ``rx_err``
       (specification, section 4.2). After ``rst_n``, or both soft resets
       together, no closing word is sent, and the switch ends an open frame
       at the next ``rx_sop``. After a LINE reset alone the rest of the cut
       frame is dropped and the group resumes at a frame start.
   * - ``rst_n`` or a CORE reset against an SPI frame
     - An access that overlaps the reset is lost, and a read in that window
       returns 0. The next frame that starts after the reset ends is executed
       normally.
   * - SPI access right after ``SOFT_RESET``
     - A frame reaches the CORE 24 bits (2.4 us at 10 MHz) after it starts at
       the earliest, longer than either soft reset, so a frame that starts
       right after the writing frame ends is executed normally.
   * - Write that clears a sticky bit in the cycle of its event
     - The event wins, and the bit stays set.
   * - Write that clears a counter in the cycle of a count
     - The counter reads 0 afterwards.
   * - Memory BIST against traffic
     - BIST takes every macro. It is started only before members are
       provisioned or after a CORE reset, and traffic during BIST is lost.
   * - Start of BIST while BIST runs
     - Ignored. A reset during BIST stops it, and the next start runs from
       the first step.

3 SPI
=====

The SPI slave uses mode 0 with one change: ``spi_mosi`` and ``spi_cs_n`` are
sampled on the rising edge of ``spi_clk``, and ``spi_miso`` changes after the
rising edge, so that it is valid 50 ns after that edge and is sampled by the
master on the next one. Data is sent most significant bit first, with
``spi_cs_n`` low for the whole frame. ``spi_miso`` is low outside read data.
The frames are listed below.

========  ====  =============================================================
Access    Bits  Frame
========  ====  =============================================================
Write     40    0x02, address[15:0], data[15:0]
Read      48    0x03, address[15:0], 8 dummy bits, then the chip shifts
                data[15:0] out on ``spi_miso``
========  ====  =============================================================

A frame with another command, or one that ends early, is ignored.
``spi_cs_n`` must be high for at least one ``spi_clk`` period between frames.
The access is handed to the CORE register file by a toggle handshake. A unit
answers within 16 ``core_clk`` cycles. An access that no unit answers within
32 cycles completes with read data 0xDEAD, and a read that is still open at
the last dummy bit returns 0xDEAD. The 8 dummy bits last 800 ns, or 94
``core_clk`` cycles, at 10 MHz.

4 Registers
===========

4.1 Address map
---------------

Registers are 16 bits wide at word addresses. The ranges are listed below. A
read of an unused address inside a range, or of a bit not listed, returns 0,
and a write to it is ignored. An address outside every range reads 0xDEAD,
and so do the addresses of the LCAS range above the last member and the last
group.

================  ==========================================  ============================================
Range             Units                                       Content
================  ==========================================  ============================================
0x0000 to 0x003F  ``vcat_regs``                               global registers (section 4.2)
0x0040 to 0x007F  ``vcat_mbist``                              memory BIST (section 4.3)
0x0080 to 0x00FF  ``vcat_line_if``, ``vcat_k4``               line alarms and error monitor (section 4.4)
0x0100 to 0x01FF  ``vcat_gfp_source``, ``vcat_posphy_tx``     group *g* source at 0x0100 + 16 *g*
                                                              (section 4.5)
0x0200 to 0x02FF  ``vcat_deskew``, ``vcat_gfp_sink``          group *g* sink at 0x0200 + 16 *g*
                                                              (section 4.6)
0x0400 to 0x07FF  ``vcat_lcas``                               member *m* configuration, LCAS status and
                                                              command at 0x0400 + 8 *m* (section 4.7)
0x0400 to 0x07FF  ``vcat_lcas``                               group *g* configuration and LCAS status at
                                                              0x0780 + 8 *g* (section 4.7)
0x0800 to 0x0BFF  ``vcat_k4``                                 member *m* receive status and alarms at
                                                              0x0800 + 16 *m* (section 4.8)
0x1000 to 0x10FF  ``vcat_k4``                                 context word *m*, slice *k* at
                                                              0x1000 + 4 *m* + *k* (section 4.9)
================  ==========================================  ============================================

The addresses 0x0300 to 0x03FF, 0x0C00 to 0x0FFF and 0x1100 up lie outside
every range.

The access types are listed below.

======  ===================================================================
Access  Meaning
======  ===================================================================
RO      read only, writes ignored
RW      read and write
WO      write only, reads 0
W1C     read, and a write of 1 clears the bit, unless its event or
        condition is present in the same cycle
WC      read, and any write clears the whole register
======  ===================================================================

Counters count up by one per event, wrap at 16 bits unless stated otherwise,
and are cleared only by a reset of the CORE.

4.2 Global registers
--------------------

The global registers are listed below.

=======  ==============  =====  ======  ======  ===============================================
Address  Name            Bits   Access  Reset   Function
=======  ==============  =====  ======  ======  ===============================================
0x0000   ``CHIP_ID``     15:0   RO      0x5643  chip identifier
0x0001   ``REVISION``    15:0   RO      0x0001  design revision
0x0002   ``SOFT_RESET``  0      WO      0       1 resets the CORE alone for 64 ``core_clk``
                                                cycles
0x0002   ``SOFT_RESET``  1      WO      0       1 resets the LINE alone for 64 ``core_clk``
                                                cycles
0x0003   ``SCRATCH``     15:0   RW      0x0000  free for software
=======  ==============  =====  ======  ======  ===============================================

4.3 Memory BIST registers
-------------------------

The memory BIST registers are listed below.

=======  =================  =====  ======  ======  ===============================================
Address  Name               Bits   Access  Reset   Function
=======  =================  =====  ======  ======  ===============================================
0x0040   ``BIST_CONTROL``   0      WO      0       1 starts a March C- run over all 14 macros,
                                                   ignored while a run is going on
0x0041   ``BIST_STATUS``    0      RO      0       running
0x0041   ``BIST_STATUS``    1      RO      0       done, set at the end of a run, cleared by a
                                                   start
0x0041   ``BIST_STATUS``    2      RO      0       fail, at least one macro failed in the last
                                                   run
0x0042   ``BIST_FAIL_MAP``  13:0   RO      0       one bit per macro: 0 to 7 deskew banks 0 to 7,
                                                   8 to 11 source buffers 0 to 3, 12 context
                                                   SRAM, 13 sink FIFO
=======  =================  =====  ======  ======  ===============================================

4.4 Line alarms and error monitor
---------------------------------

The line registers and the error monitor of one member are listed below. The
monitored counts saturate at 0xFFFF.

=======  ====================  =====  ======  ======  ============================================
Address  Name                  Bits   Access  Reset   Function
=======  ====================  =====  ======  ======  ============================================
0x0080   ``LINE_ALARMS``       0      W1C     0       drop frame error: ``drop_c1j1`` off the
                                                      frame count or missing
0x0080   ``LINE_ALARMS``       1      W1C     0       drop FIFO overflow
0x0080   ``LINE_ALARMS``       2      W1C     0       add frame error: ``add_c1j1`` off the frame
                                                      count or missing
0x0080   ``LINE_ALARMS``       3      W1C     0       ``add_spe`` differs from the add frame
0x0080   ``LINE_ALARMS``       4      W1C     0       add slip
0x0081   ``LINE_STATUS``       0      RO      0       drop bus framed
0x0081   ``LINE_STATUS``       1      RO      0       add output running
0x00C0   ``MONITOR_MEMBER``    5:0    RW      0       member whose errors are counted
0x00C1   ``MONITOR_BIP``       15:0   WC      0       BIP-2 block errors of the monitored member
0x00C2   ``MONITOR_CRC``       15:0   WC      0       CRC-3 errors of the monitored member
=======  ====================  =====  ======  ======  ============================================

4.5 Group source registers
--------------------------

Each group *g* (0 to 3) has the source registers below at 0x0100 + 16 *g* +
offset. The rest of the range, 0x0140 to 0x01FF, reads 0 and ignores writes.
An access is answered within 10 ``core_clk`` cycles, and ``FREE_BYTES`` is
current at the answer.

======  ===================  =====  ======  ======  ============================================
Offset  Name                 Bits   Access  Reset   Function
======  ===================  =====  ======  ======  ============================================
0       ``FRAMES_IN``        15:0   RO      0       frames stored complete
1       ``FRAMES_SENT``      15:0   RO      0       frames sent
2       ``IDLE_FRAMES``      15:0   RO      0       idle frames sent
3       ``OVERSIZE_DROPS``   15:0   RO      0       frames over 1,600 bytes dropped
4       ``UNDERSIZE_DROPS``  15:0   RO      0       frames under 64 bytes dropped
5       ``ABORTED``          15:0   RO      0       open frames discarded (``tx_sop`` inside a
                                                    frame, LINE reset, no space)
6       ``FREE_BYTES``       15:0   RO      share   free bytes in the share, 8 per word
7       ``SOURCE_STATE``     0      RO      0       input frame open
7       ``SOURCE_STATE``     1      RO      0       stored frame waiting
7       ``SOURCE_STATE``     2      RO      0       frame being sent
7       ``SOURCE_STATE``     3      RO      1       burst space, the condition of ``tx_ptpa``
7       ``SOURCE_STATE``     4      W1C     0       share overflow seen
======  ===================  =====  ======  ======  ============================================

The reset value of ``FREE_BYTES`` is the share, 4,096 (512 words of 8 bytes).
An empty share has burst space, so ``SOURCE_STATE`` reads 0x08 after reset.

4.6 Group sink registers
------------------------

Each group *g* (0 to 3) has the sink registers below at 0x0200 + 16 *g* +
offset. The rest of the range, 0x0240 to 0x02FF, reads 0 and ignores writes.
The counters step as the specification lists (section 11.5). An access is
answered within 3 ``core_clk`` cycles.

======  ===============  =====  ======  ======  ============================================
Offset  Name             Bits   Access  Reset   Function
======  ===============  =====  ======  ======  ============================================
0       ``SINK_STATE``   1:0    RO      0       delineation: 0 HUNT, 1 PRESYNC, 2 SYNC
0       ``SINK_STATE``   2      RO      0       the deskew reader holds a current read
                                                limit for the group, also while an LCAS
                                                group waits to start
0       ``SINK_STATE``   9:3    RO      0       words in the group's queue, 0 to 64
0       ``SINK_STATE``   10     RO      0       dropping the rest of a frame
1       ``FRAMES``       15:0   RO      0       frames queued for delivery
2       ``HEC_ERRORS``   15:0   RO      0       cHEC errors
3       ``FCS_ERRORS``   15:0   RO      0       frames with a pFCS error or filler
4       ``DROPPED``      15:0   RO      0       frames discarded for PLI 1 to 8, tHEC or
                                                type
5       ``OVERSIZE``     15:0   RO      0       frames over 1,600 bytes
6       ``OVERFLOWS``    15:0   RO      0       frames ended or dropped on a full queue
7       reserved         15:0   RO      0       reads 0
======  ===============  =====  ======  ======  ============================================

``SINK_STATE`` bit 2 is 0 until the group is placed and every member that it
waits for has written, while it has no live member, until the end of a status
round in which a member turns live, and for one or two rounds (3.2 to 6.4 us)
after each boundary that the reader reports (specification, section 10.4).
An LCAS group that waits to start reports its boundary about every two rounds
once its slowest live member has passed it, so the bit stays 0 from then
until the group starts or its read position moves on.

4.7 LCAS registers
------------------

Each member *m* (0 to 62) has the registers below at 0x0400 + 8 *m* + offset.
Offsets 4 to 7 read 0. A member register is answered within 3 to 4
``core_clk`` cycles. The state codes follow the tables after it.

======  ==================  ======  ======  ======  ============================================
Offset  Name                Bits    Access  Reset   Function
======  ==================  ======  ======  ======  ============================================
0       ``MEMBER_CONFIG``   2:0     RW      0       group, 0 to 3
0       ``MEMBER_CONFIG``   8:3     RW      0       SQ: the fixed SQ in a fixed group, the
                                                    assigned SQ in an LCAS group
0       ``MEMBER_CONFIG``   9       RW      0       source enable
0       ``MEMBER_CONFIG``   10      RW      0       sink enable
1       ``MEMBER_STATUS``   2:0     RO      0       source state code
1       ``MEMBER_STATUS``   3       RO      0       the MST held for the member is OK. The
                                                    held MST is discarded at the start of
                                                    each wait and at a timeout
                                                    (specification, section 9.4).
1       ``MEMBER_STATUS``   4       RO      0       the member carries payload at the source
1       ``MEMBER_STATUS``   7:5     RO      0       sink state code
1       ``MEMBER_STATUS``   8       RO      0       read by the sink
1       ``MEMBER_STATUS``   9       RO      0       waited for by the sink (``sink_wait``)
1       ``MEMBER_STATUS``   10      RO      1       signal fail
1       ``MEMBER_STATUS``   11      RO      0       delay fail, 0 while the sink is disabled
2       ``MEMBER_COMMAND``  0       RW      0       write 1 (with bit 1 at 0): add. Reads 1
                                                    while this member's add is pending
2       ``MEMBER_COMMAND``  1       RW      0       write 1 (with bit 0 at 0): remove. Reads 1
                                                    while this member's remove is pending
3       ``MEMBER_SINK_SQ``  5:0     RO      0       SQ applied by the sink
======  ==================  ======  ======  ======  ============================================

The source state codes are listed below.

====  ===========  ====================================================
Code  State        Meaning
====  ===========  ====================================================
0     unprov       source disabled, or a fixed group disabled
1     IDLE         source enabled in an LCAS group, not in the sequence
2     ADD          being added
3     NORM         carries payload
4     EOS          carries payload, highest SQ of the sequence
5     DNU          in the sequence, no payload
6     REMOVE       leaving, IDLE at the next decision
7     FIXED        source enabled in an enabled fixed group
====  ===========  ====================================================

The source state code follows a configuration write at the next
``add_packet_start``, up to 16 ms later, so a member is idle for a group or SQ
change only from then.

The sink state codes give the CTRL applied by the sink and are listed below.

====  ============================================================
Code  Applied CTRL
====  ============================================================
0     IDLE
1     ADD
2     NORM
3     EOS
4     DNU, also for a member dropped from the read for a failure
5     FIXED
====  ============================================================

A failed member whose packet is applied at a boundary shows the CTRL of that
packet instead, with bit 8 at 0.

A command write with both or neither of bits 0 and 1 set is ignored. A write
to ``MEMBER_CONFIG`` is ignored while the member's LCAS source is busy (ADD,
NORM, EOS or DNU in an LCAS group, or REMOVE). The group and SQ fields change
only for a member that is idle: both enables 0, source code 0, no payload,
and neither read nor waited for by the sink. Both conditions are taken before
the write, so one write can set group, SQ and both enables of an idle member.
A write whose group field is 4 to 7 is ignored whole, whatever the member's
state. A refused write and a rejected command set the rejected bit of the
member's group.

Each group *g* (0 to 3) has the registers below at 0x0780 + 8 *g* + offset.
Offsets 3 to 7 read 0. A group register is answered in 1 ``core_clk`` cycle.

======  =================  ======  ======  ======  ============================================
Offset  Name               Bits    Access  Reset   Function
======  =================  ======  ======  ======  ============================================
0       ``GROUP_CONFIG``   0       RW      0       group enable
0       ``GROUP_CONFIG``   1       RW      0       LCAS mode (0 fixed)
0       ``GROUP_CONFIG``   2       RW      0       GID sent
1       ``GROUP_STATUS``   0       RO      0       waiting for RS-Ack
1       ``GROUP_STATUS``   1       RO      0       last RS-Ack received
1       ``GROUP_STATUS``   2       RO      0       RS-Ack sent
1       ``GROUP_STATUS``   3       W1C     0       RS-Ack toggle received with no change
                                                   outstanding
1       ``GROUP_STATUS``   4       W1C     0       RS-Ack timeout
1       ``GROUP_STATUS``   5       W1C     0       command or configuration write rejected
1       ``GROUP_STATUS``   6       RO      0       command pending
1       ``GROUP_STATUS``   7       W1C     0       unexpected CTRL received on a member of
                                                   the group
2       ``GROUP_COUNTS``   6:0     RO      0       members carrying payload at the source
2       ``GROUP_COUNTS``   14:8    RO      0       members read by the sink
======  =================  ======  ======  ======  ============================================

Member 63 and groups 4 to 7 (0x07A0 to 0x07BF) are not answered, so their
addresses read 0xDEAD, and writes to them are ignored.

4.8 Member receive registers
----------------------------

Each member *m* has the registers below at 0x0800 + 16 *m* + offset. They are
read from the member's context word in slot cycle c5 and answered within about
10 ``core_clk`` cycles. Offsets 2 to 15, and every offset of member 63, read
0. The states are defined in the specification (section 8.4).

======  ===================  =====  ======  ======  ============================================
Offset  Name                 Bits   Access  Reset   Function
======  ===================  =====  ======  ======  ============================================
0       ``MEMBER_RX_STATE``  0      RO      1       loss of V5
0       ``MEMBER_RX_STATE``  1      RO      1       loss of multiframe
0       ``MEMBER_RX_STATE``  2      RO      0       signal label mismatch
0       ``MEMBER_RX_STATE``  3      RO      0       CRC-3 failure
0       ``MEMBER_RX_STATE``  4      RO      1       signal fail, the OR of bits 0 to 3, and 1
                                                    while the member's sink is disabled
1       ``MEMBER_ALARMS``    0      W1C     0       loss of V5 seen
1       ``MEMBER_ALARMS``    1      W1C     0       loss of multiframe seen
1       ``MEMBER_ALARMS``    2      W1C     0       signal label mismatch seen
1       ``MEMBER_ALARMS``    3      W1C     0       CRC-3 error seen (one bad packet)
1       ``MEMBER_ALARMS``    4      W1C     0       BIP-2 block error seen
======  ===================  =====  ======  ======  ============================================

A member that is not tracked (sink disabled, or no byte since its sink was
enabled) reads 0x13 in ``MEMBER_RX_STATE`` and 0 in ``MEMBER_ALARMS``. A
tracked member sets each alarm at every byte at which its condition holds, so
its first byte sets bits 0 and 1, and a clear takes effect only once the
condition is gone (section 2.4).

4.9 Context SRAM
----------------

Context word *m* (member *m*, 0 to 62) is reached as four slices at
0x1000 + 4 *m* + *k*, where slice *k* holds bits 16 *k* + 15 to 16 *k*. The
slices are RW, are served in slot cycle c5 and are answered within about 10
``core_clk`` cycles. A read returns the raw word, whose fields are listed in
the specification (section 7.2), and a write is a plain masked write of one
slice. A word that has not been written since reset reads as the SRAM's own
contents. Software writes a context word only while the member's sink is
disabled (section 2.4).
