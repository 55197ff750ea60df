==================================
Corsham-VCAT interface description
==================================

1 Ports
=======

The chip has 80 signal ports. All telecom and POS-PHY ports are sampled and
launched on the rising edge of ``line_clk``, and the SPI ports on the edges of
``spi_clk`` given in section 3. Every port is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - CORE clock, 118 MHz. Scan clock in the test modes.
   * - ``line_clk``
     - in
     - 1
     -
     - north
     - Line clock from the framer, 19.44 MHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - Chip reset, active low.
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 selects the scan modes.
   * - ``drop_data[7:0]``
     - in
     - 8
     - line
     - west
     - Drop byte.
   * - ``drop_spe``
     - in
     - 1
     - line
     - west
     - High on every VC-12 byte.
   * - ``drop_v5``
     - in
     - 1
     - line
     - west
     - High on a member's V5 byte.
   * - ``drop_c1j1``
     - in
     - 1
     - line
     - west
     - High for one cycle at row 0, column 0 of the drop frame.
   * - ``add_data[7:0]``
     - out
     - 8
     - line
     - west
     - Add byte.
   * - ``add_v5``
     - out
     - 1
     - line
     - west
     - High on the V5 byte of every member.
   * - ``add_spe``
     - in
     - 1
     - line
     - west
     - High on every VC-12 position of the add frame, checked only.
   * - ``add_c1j1``
     - in
     - 1
     - line
     - west
     - High for one cycle at row 0, column 0 of the add frame.
   * - ``tx_enb_n``
     - in
     - 1
     - line
     - east
     - Transmit enable, low while the switch transfers a word.
   * - ``tx_data[15:0]``
     - in
     - 16
     - line
     - east
     - Transmit word, first byte on bits 15:8. Scan inputs on bits 7:0.
   * - ``tx_mod``
     - in
     - 1
     - line
     - east
     - With ``tx_eop``: only ``tx_data[15:8]`` is valid.
   * - ``tx_sop``
     - in
     - 1
     - line
     - east
     - First word of a frame.
   * - ``tx_eop``
     - in
     - 1
     - line
     - east
     - Last word of a frame.
   * - ``tx_adr[2:0]``
     - in
     - 3
     - line
     - south
     - Transmit group address, for polling and selection.
   * - ``tx_ptpa``
     - out
     - 1
     - line
     - south
     - Transmit space available for the polled group.
   * - ``rx_enb_n``
     - in
     - 1
     - line
     - south
     - Receive enable, low while the switch accepts words.
   * - ``rx_adr[2:0]``
     - in
     - 3
     - line
     - south
     - Receive group address, for polling and selection.
   * - ``rx_data[15:0]``
     - out
     - 16
     - line
     - south
     - Receive word, first byte on bits 15:8. Scan outputs on bits 7:0.
   * - ``rx_mod``
     - out
     - 1
     - line
     - south
     - With ``rx_eop``: only ``rx_data[15:8]`` is valid.
   * - ``rx_sop``
     - out
     - 1
     - line
     - south
     - First word of a frame.
   * - ``rx_eop``
     - out
     - 1
     - line
     - south
     - Last word of a frame.
   * - ``rx_err``
     - out
     - 1
     - line
     - south
     - With ``rx_eop``: the frame is in error.
   * - ``rx_val``
     - out
     - 1
     - line
     - south
     - Receive outputs are valid.
   * - ``rx_prpa``
     - out
     - 1
     - line
     - south
     - Receive data available for the polled group.
   * - ``spi_clk``
     - in
     - 1
     -
     - north
     - SPI clock, up to 10 MHz, only inside frames.
   * - ``spi_cs_n``
     - in
     - 1
     - spi
     - north
     - SPI frame, active low. High clears the frame logic.
   * - ``spi_mosi``
     - in
     - 1
     - spi
     - north
     - SPI data in. Scan enable in the test modes.
   * - ``spi_miso``
     - out
     - 1
     - spi
     - north
     - SPI data out, low outside read data.

2 Bus protocols
===============

2.1 Telecom buses
-----------------

The drop and add buses follow the frame structure of the specification
(section 6). On the add side the chip drives ``add_data`` and ``add_v5`` for
position *p* exactly ``ADD_LATENCY`` cycles after the cycle in which
``add_c1j1`` is high at position 0, so position *p* appears ``ADD_LATENCY`` +
*p* cycles after that cycle. Positions that are not VC-12 bytes carry 0, and
``add_v5`` is high once per member and 500 us multiframe, on the first VC-12
byte of TU frame 1.

2.2 POS-PHY transmit
--------------------

The switch polls a group by driving its address on ``tx_adr``. ``tx_ptpa`` in
cycle *n* + 1 gives the status of the group whose address was on ``tx_adr`` in
cycle *n*. An address of ``NUM_GROUPS`` or more reads as not available.

The switch selects a group with the address on ``tx_adr`` in the first cycle
in which ``tx_enb_n`` is low after being high. It then transfers one word in
every cycle with ``tx_enb_n`` low, and may poll other addresses meanwhile.
After it has seen ``tx_ptpa`` high for a group, the switch may send at most
``TX_BURST`` bytes to it in one selection. A burst may end one frame and start
the next.

``tx_sop`` marks the first word of a frame and ``tx_eop`` the last, with
``tx_mod`` high when only its first byte is valid. A frame longer than 1,600
bytes is dropped as it arrives and counted. Words for an address of
``NUM_GROUPS`` or more are discarded.

2.3 POS-PHY receive
-------------------

The switch polls with ``rx_adr``, and ``rx_prpa`` in cycle *n* + 1 gives the
status of the group whose address was on ``rx_adr`` in cycle *n*. The switch
selects a group with the address on ``rx_adr`` in the first cycle in which
``rx_enb_n`` is low after being high. From the next cycle the chip drives one
word with ``rx_val`` high for every cycle with ``rx_enb_n`` low, up to
``RX_BURST`` words or the end of a frame, and then drives ``rx_val`` low until
the next selection. ``rx_err`` is high only with ``rx_eop``. A frame ends with
``rx_err`` for a pFCS error, an oversize frame, a full queue or a reset that
interrupted it.

2.4 Requests that meet
----------------------

The outcomes where two requests meet on one resource are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - SPI access to the context SRAM against traffic
     - The access is served in slot cycle c5, between one slot's write-back
       and the next slot's read, so traffic never loses an update and the
       member's next slot sees the written slice. The four slices of a word
       are separate accesses, so a context word is written only while its
       member's sink is disabled. A read of a running member returns each
       slice as it stood in its own c5.
   * - LCAS command against member failure at one packet boundary
     - MST changes are applied first, then at most one change of the
       sequence, then new add commands (specification section 9.4). A remove
       command for a failing member removes it. An add command for a failing
       member leaves it in ADD until its MST is OK.
   * - Two LCAS commands for one group
     - A removal goes before an addition, and only one change of the sequence
       is made per RS-Ack round. The others wait in command order.
   * - ``rst_n`` or a soft reset against a POS-PHY transfer
     - No port accepts a transfer while the logic behind it is in reset:
       ``tx_ptpa``, ``rx_prpa`` and ``rx_val`` are low. The open transmit
       frame and every transmit word until the next ``tx_sop`` of the group
       are discarded. The receive side discards the rest of an interrupted
       frame and resumes at a frame start.
   * - A reset against an SPI frame
     - An access whose frame overlaps ``rst_n`` low, or a reset of the CORE,
       is not executed, and a read returns an undefined value. The next frame
       that starts after the reset ends is executed normally.
   * - SPI access right after ``SOFT_RESET``
     - A frame reaches the CORE at the earliest 24 bits (2.4 us) after it
       starts, longer than either soft reset pulse, so a frame that starts
       right after the writing frame ends is executed normally.
   * - Memory BIST against traffic
     - BIST takes every macro. It is started only before members are
       provisioned or after a CORE reset, and traffic during BIST is lost.
   * - Start of BIST while BIST runs
     - Ignored.

3 SPI
=====

The SPI slave uses mode 0: ``spi_mosi`` is sampled on the rising edge of
``spi_clk`` and ``spi_miso`` changes on the falling edge, most significant bit
first, with ``spi_cs_n`` low for the whole frame. Frames are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Access
     - Bits
     - Frame
   * - Write
     - 40
     - 0x02, address[15:0], data[15:0]
   * - Read
     - 48
     - 0x03, address[15:0], 8 dummy bits, then the chip shifts data[15:0]
       out on ``spi_miso``

A frame with another command, or one that ends early, is ignored.
``spi_cs_n`` must be high for at least one ``spi_clk`` period between frames.
The access is handed to the CORE register file by a toggle handshake. A slave
answers within 16 ``core_clk`` cycles, and an access that no slave answers
within 32 cycles completes with read data 0xDEAD. With the handshake
synchronizers this stays well inside the 8 dummy bits of a read, 800 ns or 94
``core_clk`` cycles at 10 MHz.

4 Registers
===========

4.1 Address map
---------------

Registers are 16 bits wide at word addresses. The ranges are listed below. A
read of an unused address inside a range returns 0, and a write to it is
ignored.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Range
     - Unit
     - Content
   * - 0x0000 to 0x003F
     - ``vcat_regs``
     - global registers (section 4.2)
   * - 0x0040 to 0x007F
     - ``vcat_mbist``
     - memory BIST (section 4.3)
   * - 0x0080 to 0x00FF
     - ``vcat_line_if``, ``vcat_k4``
     - line and K4 global registers
   * - 0x0100 + 16 *g*
     - ``vcat_gfp_source``, ``vcat_posphy_tx``
     - group *g* source: counters of frames in, frames sent, oversize drops
       and idle frames, free space, source state
   * - 0x0200 + 16 *g*
     - ``vcat_deskew``, ``vcat_gfp_sink``, ``vcat_posphy_rx``
     - group *g* sink: counters of frames, cHEC, tHEC and pFCS errors,
       dropped and oversize frames and queue overflows, sink state
   * - 0x0400 + 16 *m*
     - ``vcat_lcas``
     - member *m* configuration (group, fixed SQ, source and sink enable),
       status and LCAS command
   * - 0x0780 + 8 *g*
     - ``vcat_lcas``
     - group *g* configuration (enable, LCAS mode)
   * - 0x0800 + 16 *m*
     - ``vcat_k4``
     - member *m* receive status, alarms, BIP-2 and CRC-3 counters
   * - 0x1000 + 4 *m* + *k*
     - ``vcat_k4``
     - context SRAM word *m*, slice *k* (*k* = 0 is bits 15:0), read and
       write

4.2 Global registers
--------------------

The global registers are listed below. Every bit not listed reads 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 8 10 46

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``CHIP_ID``
     - 15:0
     - RO
     - 0x5643
     - Chip identifier.
   * - 0x0001
     - ``REVISION``
     - 15:0
     - RO
     - 0x0001
     - Design revision.
   * - 0x0002
     - ``SOFT_RESET``
     - 0
     - WO
     - 0
     - 1 resets the CORE domain alone for 64 ``core_clk`` cycles. Reads 0.
   * - 0x0002
     - ``SOFT_RESET``
     - 1
     - WO
     - 0
     - 1 resets the LINE domain alone for 160 ``core_clk`` cycles. Reads 0.
   * - 0x0003
     - ``GLOBAL_STATUS``
     - 0
     - RO
     - 0
     - ``add_spe`` did not match the add frame, sticky.
   * - 0x0004
     - ``STATUS_CLEAR``
     - 0
     - W1C
     - 0
     - Writing 1 clears bit 0 of ``GLOBAL_STATUS``.

4.3 Memory BIST registers
-------------------------

The memory BIST registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 8 10 46

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x0040
     - ``BIST_CONTROL``
     - 0
     - W
     - 0
     - Writing 1 starts a March C- run over all 14 macros. Self clearing.
   * - 0x0041
     - ``BIST_STATUS``
     - 0
     - RO
     - 0
     - Running.
   * - 0x0041
     - ``BIST_STATUS``
     - 1
     - RO
     - 0
     - Done. Set at the end of a run, cleared by a start.
   * - 0x0041
     - ``BIST_STATUS``
     - 2
     - RO
     - 0
     - Fail. At least one macro failed in the last run.
   * - 0x0042
     - ``BIST_FAIL_MAP``
     - 13:0
     - RO
     - 0
     - One bit per macro: 0 context SRAM, 1 to 8 deskew banks 0 to 7, 9 to
       12 source buffers 0 to 3, 13 sink FIFO.

4.4 Unit registers
------------------

The registers of the unit ranges (0x0080 to 0x0BFF) are defined with the unit
designs and are added to this section as tables of the same form. Until then
only the range and content of section 4.1 are fixed.
