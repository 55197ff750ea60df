=============================
Corsham-VCAT specification
=============================

1 Overview
==========

Corsham-VCAT maps Ethernet frames onto the 63 VC-12 members of an STM-1 and
back. Frames from an Ethernet switch arrive on a 16-bit POS-PHY Level 2 bus,
are encapsulated in frame-mapped GFP and are spread over the members of one of
four virtually concatenated groups. In the receive direction the members
of each group are deskewed, reassembled in sequence order, delineated by the
GFP core header and delivered to the switch. LCAS adds and removes members
without errors in the client data. Configuration and status are reached over
SPI.

The part sits between an STM-1 framer, which interprets the AU-4 and TU-12
pointers, and the switch. The chip is one flat level, ``vcat_chip``, in IHP
SG13G2. It holds the pad ring and the core ``vcat_core``.

The main figures of the design are listed below.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Members                            63 VC-12, all at full rate
Groups                             4 (``NUM_GROUPS``), the only count
                                   supported
Client frames                      64 to 1,600 bytes
Differential delay                 at least 1.5 ms within a group
CORE clock                         118 MHz (8.474 ns)
Cells                              58,473 after synthesis at four groups
                                   (syn04, section 14.1)
SRAM macros                        14
Pads                               100 (80 signal)
Core                               L-shaped, 52% utilization
=================================  ==========================================

The requirements plan eight groups, with 2 KB of source buffer for each, and
accept 4 to 16 groups, taking the count in that range that comes nearest the
planned size of about 32,000 cells. Synthesis gave 69,243 cells for the last
RTL at eight groups and 58,473 at four (run syn04), so the chip has four
groups. The 14 macros stay as planned, so each group gets twice the
planned buffers: a source share of 4 KB and a sink queue of 64 words.

The sizes of sections 12 and 13 are derived for four groups, and the design
is built and verified at four groups only. Other counts would need the
following:

* 5 to 7 groups divide neither the 2,048 source buffer words nor the 256 sink
  FIFO words into equal shares of a power of two, which the buffer and queue
  addresses (group number above the word pointer) require.
* At eight groups the switch may serve seven other ports, for up to 9.4 us,
  before it selects a ready group. A group of 63 members adds 81 words in
  that time, so by the depth rule of section 12.4 a queue would need
  81 + 8 + 1 = 90 words, 128 as a power of two, and the sink FIFO 1,024
  words. A 32-word queue keeps the rule only for groups of up to 18 members.
* More than eight groups need more than the 3 POS-PHY address bits that the
  pad budget allows.

The data path and the units that carry it are listed below.

======================  ======================================================
Module                  Function
======================  ======================================================
``vcat_line_if``        Drop and add bus registers, crossing FIFOs, column
                        counters, member index of each TU-12 byte, core slot
                        counter, add frame mirror
``vcat_k4``             V5 and K4 per member, BIP-2, signal label, K4
                        multiframe and packets, aligned position, add-side path
                        overhead, context SRAM
``vcat_lcas``           Source and sink state of every member and group,
                        sequence tables in both directions
``vcat_deskew``         Eight banks, write at the aligned position, per-group
                        read position, read scheduler, delay check
``vcat_gfp_sink``       Delineation, descrambling, header and pFCS checks,
                        per-group queues in the sink FIFO
``vcat_gfp_source``     Store and forward, headers, pFCS, scrambling, idle
                        frames, member window
``vcat_posphy_tx``      POS-PHY transmit, polling, selection, ``tx_ptpa``
``vcat_posphy_rx``      POS-PHY receive, polling, ``rx_prpa``
``vcat_spi``            SPI slave, handshake into the CORE
``vcat_regs``           Register file and register bus master
``vcat_mbist``          March test of all 14 macros
``vcat_clock_reset``    Test clock muxes, shift group gates, phase counter,
                        reset synchronizers, soft reset generators
======================  ======================================================

SRAMs, clock gates, clock muxes and synchronizers are used only through the
wrappers ``vcat_sram_*``, ``vcat_clock_gate``, ``vcat_clock_mux``,
``vcat_sync``, ``vcat_reset_sync`` and ``vcat_async_fifo``.

2 Pad map
=========

The chip has 100 pads: 80 signal, 5 core VDD, 5 core VSS, 5 I/O VDD and 5 I/O
VSS. Every side has 34 slots between its corners (section 14.2). The telecom
buses are on the west, POS-PHY receive and the transmit address on the south,
POS-PHY transmit data on the east, and SPI, clocks, reset and test on the
north. The northeast third of the core is empty (section 14), and the pads
that face it hold only I/O supply pads and fillers.

The pads of each side are listed below in slot order, west and east from
south to north, north and south from west to east. Bus bits run from bit 0
upward. Fillers take the remaining slots.

=====  =====  =============================================================
Side   Pads   Order
=====  =====  =============================================================
West   28     ``drop_data[0]`` to ``drop_data[7]``, ``drop_spe``, core VDD,
              core VSS, ``drop_v5``, ``drop_c1j1``, I/O VDD, I/O VSS,
              ``add_spe``, ``add_c1j1``, ``add_v5``, ``add_data[0]`` to
              ``add_data[5]``, core VDD, core VSS, ``add_data[6]``,
              ``add_data[7]``
North  12     ``spi_clk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
              ``rst_n``, ``test_mode``, ``core_clk``, core VDD, core VSS,
              ``line_clk``, then in the notch-facing part I/O VDD, I/O VSS
South  34     ``rx_enb_n``, ``rx_adr[0]`` to ``rx_adr[2]``, I/O VDD,
              ``rx_data[0]`` to ``rx_data[10]``, core VDD, ``rx_data[11]``,
              core VSS, ``rx_data[12]`` to ``rx_data[15]``, I/O VSS,
              ``rx_mod``, ``rx_sop``, ``rx_eop``, ``rx_err``, ``rx_val``,
              ``rx_prpa``, ``tx_adr[0]`` to ``tx_adr[2]``, ``tx_ptpa``
East   26     ``tx_enb_n``, ``tx_sop``, ``tx_eop``, ``tx_mod``,
              ``tx_data[0]`` to ``tx_data[5]``, core VDD, core VSS,
              ``tx_data[6]`` to ``tx_data[15]``, then in the notch-facing
              part I/O VDD, I/O VSS, I/O VDD, I/O VSS
=====  =====  =============================================================

Each core supply pair stands near the middle of the part of its side that
faces the core, and the west side has one pair for each arm of the L, so
that no point of the core is far from a feed (section 15). The I/O supply
pads of the east side stand at the start of its notch-facing part, which
leaves the core-facing part to the 20 transmit pads and the core supply
pair.

``line_clk`` is the north pad nearest the notch, so that the jitter
attenuator of the next revision can sit beside it. The kit's supply pads
break its rules where they abut another pad, so two supply pads never sit in
neighbouring slots, and a supply pad has a signal pad beside it only where the
pitch leaves room for a filler. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut30mA``. The flow places the pads from this order and writes
the resulting slot table with the centre of each I/O cell and of its bond pad.
Each signal port is drawn on the Metal5 shape of its I/O cell's pad pin,
because signals stay on Metal1 to Metal5, and the supply ports stay on their
bond pads, where the grid is fed.

3 Clocking
==========

3.1 Clocks
----------

The three functional clocks are asynchronous to each other. Their limits are
listed below with the scan clocks that replace them in the test modes. Setup
uncertainty is 3% of each period and hold uncertainty 50 ps.

==================  ===========  =========  =========  ===========  ===========  =======
Clock               Source       Frequency  Period     Setup        Hold         Modes
                                                       uncertainty  uncertainty
==================  ===========  =========  =========  ===========  ===========  =======
``core_clk``        pad          118 MHz    8.474 ns   0.255 ns     0.05 ns      func
``line_clk``        pad          19.44 MHz  51.440 ns  1.544 ns     0.05 ns      func
``spi_clk``         pad          10 MHz     100.0 ns   3.0 ns       0.05 ns      func
``scan_clk``        core pad     100 MHz    10.0 ns    0.3 ns       0.05 ns      shift
group clocks (4)    group gates  25 MHz     40.0 ns    1.2 ns       0.05 ns      shift
``scan_clk``        core pad     25 MHz     40.0 ns    1.2 ns       0.05 ns      capture
==================  ===========  =========  =========  ===========  ===========  =======

``line_clk`` clocks the telecom and POS-PHY buses. ``spi_clk`` runs only
inside SPI frames. Six ``core_clk`` periods must stay shorter than one
``line_clk`` period, which needs ``core_clk`` above 116.64 MHz at 19.44 MHz,
and the design is timed at 118 MHz. Every crossing between the domains goes
through ``vcat_sync`` or ``vcat_async_fifo`` and is bounded by a maximum delay
of one ``core_clk`` period.

3.2 Core slot
-------------

The line carries one byte every 51.44 ns in each direction. The CORE gives
every line byte a slot of six ``core_clk`` cycles, 50.844 ns, so slots run
1.17% faster than bytes and the line FIFOs cannot fill. The counter
``slot_phase`` (0 to 5) runs freely in the line interface, and each unit
that works in slots decodes its own cycles from it.

3.3 Shift groups
----------------

Every flop belongs to one of four shift groups, and each group has its own
clock gate at the root of its branch. In func and capture modes all four gates
are open. In shift mode the tester runs the ``core_clk`` pad at 100 MHz, and a
two-bit phase counter on the ungated pad clock opens exactly one gate on each
pad edge. The enable of gate *g* is ``!test_mode | !scan_en | (phase == g)``.
Each group therefore shifts at 25 MHz on its own edge, 10 ns after the
previous group, and no edge clocks more than ceil(N/4) of the N scan flops.

The counter is held at zero while ``scan_en`` is low, so the first shift edge
after ``scan_en`` rises always clocks group 0. Group *g* is a generated clock
at its gate with edges 2g+1, 2g+2 and 2g+9 of the pad clock, so it rises
10g ns after the pad edge that starts a shift cycle. Because groups are a whole
pad cycle apart, a path from one group into another has at least 10 ns and
cannot fail hold. The stagger needs no exception and no lockup latch.

Each group holds two of the eight chains, and no chain crosses a group. Each
group spans the core, because a group that clusters in one region
concentrates the shift current there. A clock gate and its flops always belong
to one group, and a gate is cloned where a cluster must be split. LINE and SPI
flops join group 0. Skew within each group must stay within 0.6 ns.

3.4 Test clock muxes
--------------------

In both test modes ``line_clk`` and ``spi_clk`` are taken from the group 0
branch of the ``core_clk`` pad through ``vcat_clock_mux``, so every flop is
clocked from that pad.

4 Resets
========

4.1 Reset sources
-----------------

The reset pad ``rst_n`` is asserted asynchronously and released through a
``vcat_reset_sync`` in each of the CORE and LINE domains. The CORE and LINE
domains can also be reset alone by SPI command (register ``SOFT_RESET``). The
SPI frame logic is cleared while ``spi_cs_n`` is high, because ``spi_clk`` runs
only inside frames and could not release a synchronized reset. In the test
modes the reset synchronizers are bypassed, so ``rst_n`` drives every flop
directly.

The resets, their minimum lengths and what they clear are listed below.

=================  ============================  ==================================
Reset              Minimum length                Clears
=================  ============================  ==================================
``rst_n``          3 ``line_clk`` periods        every flop with a reset, in all
                   (155 ns) with ``core_clk``    domains, and every crossing FIFO
                   and ``line_clk`` running
CORE soft reset    64 ``core_clk`` cycles        every CORE flop with a reset,
                   (542 ns), generated           except the soft reset generator
                                                 and the SPI handshake partner
LINE soft reset    64 ``core_clk`` cycles        every LINE flop with a reset
                   (542 ns, 10.5 ``line_clk``
                   periods), generated
SPI frame reset    ``spi_cs_n`` high for one     SPI shift register, bit counter
                   ``spi_clk`` period (100 ns)   and read buffer
=================  ============================  ==================================

``spi_cs_n`` must be high and ``spi_clk`` idle when ``rst_n`` rises. A CORE
soft reset is released 2 ``core_clk`` cycles after its pulse ends, through the
CORE reset synchronizer. A reset of one domain alone must last at least three
periods of the other domain's clock, so that it reaches the other half of every
crossing FIFO (section 4.3). Both soft resets last 64 ``core_clk`` cycles,
which is 10.5 ``line_clk`` periods. SRAM contents are not cleared by any reset
and are undefined after one.

4.2 A reset of one domain alone
-------------------------------

A soft reset pulse comes from a counter in ``vcat_clock_reset`` that only
``rst_n`` resets, so a domain's reset never clears its own command. A
handshake flop that is reset reloads from its synchronized partner on release,
so no request is replayed. No port accepts a transfer while the logic behind
it is in reset.

What each domain does while the other is in reset is listed below.

==============  ====================================  ====================================
Reset           CORE meanwhile                        LINE meanwhile
==============  ====================================  ====================================
CORE alone      in reset, every register including    ``tx_ptpa`` and ``rx_prpa`` low,
                configuration returns to its reset    open receive frames marked for a
                value                                 closing word, drop bytes discarded,
                                                      ``add_data`` and ``add_v5`` low
LINE alone      keeps its state and configuration,    in reset, outputs low
                stops popping the drop FIFO and
                pushing the add FIFO, blocks both
                POS-PHY crossings
==============  ====================================  ====================================

After a CORE reset the chip must be provisioned again. The add side resumes at
the first ``add_c1j1`` after both halves of the add FIFO are out of reset
(section 6.3), and the K4 unit hunts every member again. An SPI access that
overlaps a CORE reset is lost (interface description, section 2.4).

After a reset of the drop FIFO (``rst_n``, CORE or LINE), the K4 unit makes no
deskew write and no packet for the next 16,384 drop bytes (about 0.93 ms), so
that every member has passed a V5 before its bytes are placed. Each member
then restarts in the deskew as section 10.4 describes, so a group is read
again only from the packet start after the first write of its first member,
once its slowest member has written that packet start too. This takes up to
18.4 ms after the reset, which is the 0.93 ms pause plus one 16 ms packet plus
the 408 bytes (1.5 ms) by which the slowest member may trail. No K4 packet is
taken across the reset (section 8.4). An LCAS group, whose members leave the
read at their restart, is read again only from the boundary that applies
packets received after the reset, which can be about 50 ms after it. Its
members go on claiming their SQs meanwhile, so the MST that the chip sends is
not changed by the reset, except in the two cases of section 10.4.

After any reset that interrupts a frame, the data path recovers at frame
boundaries, never in the middle of a frame:

* A CORE or LINE reset clears ``tx_ptpa`` and ``rx_prpa`` asynchronously, and
  they stay low, and no selection is taken on either port, until two
  ``line_clk`` edges after both domains are out of reset. The GFP
  source discards the open transmit frame of every group, and a LINE reset
  alone counts it as aborted. The transmit port takes words again only after
  it has seen ``tx_enb_n`` high and then low, and from the start of a CORE or
  LINE reset a group stores no word until its next ``tx_sop``.
* After a CORE reset, the LINE side remembers every group whose receive frame
  was open at the switch. The next selection of such a group gets one closing
  word with ``rx_eop`` and ``rx_err`` set and data 0.
* After a LINE reset alone, the CORE remembers every group whose frame was
  open at the switch, sends the same closing word at that group's next
  selection, and then drops the group's words up to the next frame start. The
  rest of the cut frame is dropped between transfers, and the next frame start
  is held back for the group's next selection.
* A frame that lost drop bytes in the reset is delivered with ``rx_err`` or not
  at all. No shortened frame leaves the chip without ``rx_err``.

The CORE knows a receive frame as open from the words that it has pushed into
the receive crossing FIFO, not from the words that the switch has taken. A
LINE reset that comes while the first or last word of a frame is still in the
crossing can therefore give the switch a closing word with no open frame, or
no closing word for a frame that it saw start. The switch must discard a
closing word outside a frame, and take a new ``rx_sop`` as the end, with
error, of an open frame.

4.3 Crossing FIFO reset
-----------------------

Every crossing FIFO is reset as a whole when either of its two domains is
reset, and its port stays blocked until both halves are out of reset. The two
kinds of reset reach the FIFO differently:

* ``rst_n`` asserts asynchronously on both halves, and each half is released
  through its own synchronizer.
* A soft reset of one domain reaches the other half through a two-flop alive
  flag. The running half blocks its port and clears itself synchronously, so a
  running domain never sees an asynchronous clear in the middle of a transfer.

The Gray-coded pointers cross in three stages. Each side of
``vcat_async_fifo`` has an output ``ready`` that is low until both halves are
out of reset.

4.4 Reset during memory BIST
----------------------------

A reset during memory BIST may drop A_BIST_EN one cycle after a BIST access,
which the macro datasheet forbids. No fix is possible for an asynchronous
reset. Memory contents after a reset are undefined. BIST does not resume, and
the next start runs from its first step.

5 Test modes
============

The chip has three modes, each with its own constraints.

=========  =============  ==============================================
Mode       ``test_mode``  Clocks
=========  =============  ==============================================
func       0              ``core_clk``, ``line_clk``, ``spi_clk``
shift      1              pad at 100 MHz, four groups at 25 MHz
capture    1              pad at 25 MHz, all groups open
=========  =============  ==============================================

The scan pins share functional pads, because the pad budget has no room for
dedicated ones. The sharing in both test modes is listed below.

==================  =======================  =============================
Scan signal         Pad                      Note
==================  =======================  =============================
``scan_in[7:0]``    ``tx_data[7:0]``         chain *i* on bit *i*
``scan_out[7:0]``   ``rx_data[7:0]``         muxed at the chip
``scan_en``         ``spi_mosi``             also gates the phase counter
==================  =======================  =============================

Chains 2g and 2g+1 belong to shift group *g*, and the chains are balanced
within 10% in length. The SRAM enables are forced off in both test modes.
Memory BIST runs in func mode (section 13).

Because the macros are disabled, the registers that take SRAM read data at the
macro pins capture an unknown value in capture mode. The scan shift
simulation on the placed netlist counted 1,716 such flops, and every pattern
must mask them at unload. The scan stage of the flow adds the AND gate of
scan enable into the group gates and the mux in front of each ``rx_data[7:0]``
pad, because synthesis removes the RTL's own copies, and it leaves the phase
counter flops out of the chains.

6 Line interface
================

6.1 Frame structure
-------------------

An STM-1 frame has 2,430 byte positions in 125 us, 9 rows of 270 columns.
Position *p* = 270 row + column. ``drop_c1j1`` and ``add_c1j1`` are high for
exactly one ``line_clk`` cycle at row 0, column 0, and mark the frame start.
The framer delivers the VC-4 with AU-4 pointer 522, so J1 is at row 0,
column 9, and VC-4 column *k* (0 to 260) is line column 9 + *k* in every row.

The VC-4 columns are used as listed below.

===============  ==========================================================
VC-4 column k    Content
===============  ==========================================================
0                VC-4 path overhead
1, 2             fixed stuff
3 to 8           TUG-3 null pointer indication and fixed stuff
9 to 260         TU-12 bytes, j = k - 9: member j mod 63, TU-12 column j div 63
===============  ==========================================================

The member index is (K-1) + 3(L-1) + 21(M-1) in the K-L-M numbering of
G.707, so member 62 is TU-12 (3, 7, 3). Each member has 36 bytes in each
frame, in row order and within a row by TU-12 column. The byte in row 0,
TU-12 column 0 is the member's V1, V2, V3 or V4 pointer byte in TU frames 0 to
3 of the 500 us TU multiframe, and the other 35 are VC-12 bytes.

A VC-12 multiframe has 140 bytes: V5 at index 0, J2 at 35, N2 at 70, K4 at
105, and 136 payload bytes. Payload index *q* (0 to 135) numbers the payload
bytes in order. A member carries 136 bytes in 500 us, or 272 bytes per ms.

6.2 Drop side
-------------

``drop_spe`` is high exactly on VC-12 bytes, including a V3 that carries data
at a negative justification, and low on the byte after V3 at a positive
justification. ``drop_v5`` is high on a member's V5 byte, and ``drop_spe`` is
high with it. The framer interprets the TU-12 pointers, so members may have
different pointers and V5 positions.

The line interface registers the pads, counts the position from
``drop_c1j1``, computes the member from the column, and pushes only bytes with
``drop_spe`` high into the drop FIFO as {v5, member[5:0], data[7:0]}. The drop
FIFO holds 8 words of 15 bits. The CORE pops one word per slot, so the FIFO
never holds more than a few words. An overflow sets a sticky alarm.

6.3 Add side
------------

The add frame is fixed. Every member is sent with TU-12 pointer 0, so V5 is
the first VC-12 byte (row 0, TU-12 column 1) of TU frame 1, and all 63 members
use the same V5 position. J2 is in TU frame 2, N2 in TU frame 3 and K4 in TU
frame 0, at the same position. The add TU frame index 0 to 3 counts from the
first frame after a CORE reset, and the framer follows ``add_v5`` when it
builds the TU-12 pointers.

The CORE keeps a mirrored add position counter and pushes one add FIFO word
for each of the 2,430 positions, {v5, data[7:0], frame_start}. The add FIFO
holds 8 words of 10 bits. One position is pushed per slot, in slot cycle c5,
while the add FIFO is not full. Positions that are not VC-12 bytes carry 0, and
so do V1 to V4. ``add_spe`` is checked against the mirrored pattern, and a
mismatch sets a sticky alarm.

The add latency ``ADD_LATENCY`` is 3 ``line_clk`` cycles. If ``add_c1j1`` is
high in cycle *n*, ``add_data`` and ``add_v5`` carry position *p* in cycle
*n* + *p* + 3. Output starts at the first ``add_c1j1`` that finds a frame-start
word at the head of the add FIFO. A slip, which is a frame start away from
position 0 or an empty FIFO, drives ``add_data`` and ``add_v5`` low, sets a
sticky slip alarm, and output restarts at the next frame start. A missing
``add_c1j1`` sets the add frame error, and the add output runs on its own
count. An ``add_c1j1`` off the count sets the same error, restarts the count
at that pulse and slips, so the output restarts at the next frame start of
the new count.

The 252 TU-12 bytes of each row form four rounds of 63 consecutive positions,
members 0 to 62 in order. In a round every member is at the same VC-12 byte
index, so a round is a V-byte round, a path overhead round or a payload round.
A 500 us multiframe has 144 rounds: 4 V-byte, 4 path overhead and 136 payload
rounds.

The add K4 packet is paced by ``add_packet_start``. It pulses with the
``win_swap`` that opens the 34th and last payload round of TU frame 0, once the
K4 byte of frame 31 of the packet has been sent, so no K4 byte of the old packet
follows it, and ``add_mfi`` steps with it. The first pulse comes at the end of
the first TU frame 0 after a CORE reset and starts MFI 0. The MST bits of each
group for the new packet are latched once, one cycle after the pulse.

7 Core slot
===========

7.1 Drop slot
-------------

The drop direction runs one fixed six-cycle slot per byte. The cycles are
counted by ``slot_phase`` and given below.

=====  ====================================================================
Cycle  Drop slot
=====  ====================================================================
c0     Pop the drop FIFO, find the member, load the context SRAM input
       registers
c1     Context SRAM read, data at the end of c1
c2     Context word registered at the macro
c3     V5 and K4 tracking, K4 bit and CRC-3 update, packet decode, aligned
       position, write-back word registered at the end of c3
c4     Context write-back, written at the end of c4. Deskew write
       (``dsk_wr_*``) and packet (``pkt_*``) outputs valid
c5     Register bus access to the context SRAM, written at the end of c5
=====  ====================================================================

A byte reaches its context write-back within its own slot, and the next byte
of the same member comes at least 63 bytes later, so no bypass is needed. The
deskew write is issued in c0 of the next slot and reaches the bank at the end
of its c2, and the member's position counts as written from c3 (section 10.4).

7.2 Context access
------------------

The register bus reaches the context SRAM only in c5, between the write-back
of one slot and the read of the next. A 64-bit context word is reached as four
16-bit slices (address 0x1000 + 4 *m* + *k*). A read returns the raw word, and
a write is a single masked slice write. A slice written by the register bus is
seen by the member's next slot, and the access is answered within about 10
``core_clk`` cycles. The member status and alarm registers (interface
description, section 4.8) are read from the same word in c5, with the same
latency, and an alarm clear is a masked write of zeros to the alarm bits.

The fields of a context word are listed below, most significant first.

=======  ==============  ====================================================
Bits     Field           Content
=======  ==============  ====================================================
63:59    alarms          sticky alarms, bit 59 + *i* is bit *i* of
                         ``MEMBER_ALARMS``
58       crc_fail        CRC-3 failure
57       crc_prev        last packet had a CRC-3 error
56       slm             signal label mismatch
55       slm_prev        last label was not 101
54       mfi_valid       a good packet has set the MFI
53:49    mfi             deskew MFI
48:18    history         last 31 bit 2 values
17       mfas_prev       last multiframe had an MFAS mismatch
16:12    frame           VC-12 multiframe within the packet, or the hunt
                         count while not aligned
11       aligned         K4 multiframe found
10       missed          one expected V5 was missing
9:8      bip             BIP-2 of the current multiframe
7:0      index           byte index in the VC-12 multiframe, 0xFF when V5 is
                         lost
=======  ==============  ====================================================

A member is tracked from its first byte with its sink enabled. A member whose
sink is disabled is not tracked: its context word is not written back, it makes
no deskew write and no packet, and its signal fail reads 1 from the cycle after
the enable drops. When the sink is enabled again the member starts afresh from
loss of V5 at its next byte. A context word that has not been written since
reset reads as the SRAM's own contents. Because the four slices of a word are
separate accesses, software writes a context word only while its member's sink
is disabled.

7.3 Add slot
------------

The add side produces one add position per slot, in c5, while the add FIFO is
not full. In a payload round the K4 unit reads the member window in column
order (section 11.4).

8 VC-12 path overhead
=====================

8.1 Bit order
-------------

Bit 1 of an overhead byte is its most significant bit and is sent first, as in
G.707. Every multi-bit field is sent most significant bit first. A 32-bit K4
string is held in a register with bit *n* at position 32 - *n*, so bit 1 is
the register's bit 31.

8.2 V5, J2 and N2
-----------------

The fields of V5 are listed below.

======  =========================================================
Bits    Field
======  =========================================================
1-2     BIP-2
3       REI
4       RFI, sent as 0
5-7     signal label: 101 for a provisioned member, 000 for an
        unprovisioned one
8       RDI, from the LCAS controller (``member_rdi``)
======  =========================================================

BIP-2 bit 1 gives even parity over bits 1, 3, 5 and 7, and bit 2 over bits
2, 4, 6 and 8, of all 140 bytes of the previous VC-12 multiframe, V5 included
with its BIP bits as sent. V1 to V4 are not covered. REI is sent once, in the
next V5 of the same member, for every BIP-2 block error found on the drop
side. RDI is sent while the member's sink is enabled and in signal fail. J2
and N2 are sent as 0x00.

The drop side checks V5 as follows:

* Each ``drop_v5`` restarts the member's byte index. One missing V5 at the
  expected position is bridged, and a second one in a row raises loss of V5.
* BIP-2 is checked only after a whole multiframe that began at a real V5, and
  a multiframe gives at most one block error.
* Signal label mismatch is raised after two labels in a row other than 101 and
  cleared by one label 101.

8.3 K4
------

Bit 1 of K4 carries a 32-bit extended signal label multiframe, and bit 2 the
32-bit VCAT and LCAS packet. Bits 3 to 8 are sent as 0. A K4 multiframe takes
32 VC-12 multiframes, or 16 ms.

The bit 1 multiframe is listed below. The string as sent is 0x7FC1B000.

=======  ================================================
Bits     Content
=======  ================================================
1-11     MFAS 0111 1111 110
12       0
13-20    extended signal label, sent as 0x1B
21       0
22-32    reserved, 0
=======  ================================================

The extended signal label is not checked on the drop side.

The bit 2 packet is aligned to the bit 1 multiframe, so packet bit 1 is in the
same K4 byte as MFAS bit 1. Its fields are listed below.

=======  ==================================================================
Bits     Field
=======  ==================================================================
1-5      MFI, the packet count, incremented every 16 ms modulo 32
6-11     SQ
12-15    CTRL: 0000 FIXED, 0001 ADD, 0010 NORM, 0011 EOS, 0101 IDLE,
         1111 DNU
16       GID
17-20    0000
21       RS-Ack
22-29    MST of SQ 8(MFI mod 8) to 8(MFI mod 8) + 7, first bit the lowest
         SQ, 1 = FAIL
30-32    CRC-3 over bits 1 to 29, g(x) = x^3 + x + 1, register cleared at
         bit 1
=======  ==================================================================

With this bit order the CRC-3 of the ASCII string "123456789" is 3. Inside
the chip an MST bit is indexed by its SQ in both directions. ``pkt_mst[i]`` is
the MST of SQ 8 (MFI mod 8) + *i*, so ``pkt_mst[0]`` is the first MST bit
received, and ``tx_mst[64 g + s]`` is the MST of SQ *s* of group *g* (0 to
3). The GID bit sent is the group's configured GID. The GID received is not
checked.

8.4 K4 alignment and member alarms
----------------------------------

The drop side finds the bit 1 multiframe when the last 11 bit 1 values equal
the MFAS. Alignment is lost after two multiframes in a row with a mismatch in
their MFAS bits (frames 0 to 10). Loss of V5 also ends the K4 alignment. The
last 31 bit 2 values are kept while hunting, so the first packet is accepted
at the end of the multiframe in which the MFAS is first found. From the first
K4 byte, the first packet arrives after 16 ms at best and 31.5 ms at worst
(reference model self test).

A packet whose CRC-3 fails is discarded and counted, and the member keeps the
fields of its last good packet. Two bad packets in a row set CRC-3 failure,
which a good packet or loss of alignment clears.

Bytes lost in a reset of the drop FIFO can shift or change the bit 2 history
of a tracked member, and a damaged packet passes CRC-3 about once in eight.
Every tracked member therefore discards its history at such a reset. Packets
that end before the 16,384 drop bytes of section 4.2 have passed, and the
first packet that ends after them, are dropped without a CRC-3 check and are
not counted, so the first packet taken arrives 17 to 33 ms after the reset.
Until its next V5 the lost bytes also move a member's K4 byte, so an MFAS
check made while the history is discarded is not counted either. The same
reset can discard one V5 of a member and, where the add bus is looped back to
the drop bus, blank the next one, so no expected V5 counts as missing until
the 16,384 drop bytes have passed. Alignment,
frame count, MFI and CRC-3 state are kept, and a member that is not tracked
hunts afresh. The deskew MFI of a member
is the MFI of its last good packet, stepped at each wrap of the frame count
from 31 to 0.

The aligned position of a payload byte is 136 *f* + *q*, where *f* (0 to 31)
is the VC-12 multiframe within the packet and *q* the payload index, so it
runs from 0 to 4,351. With the MFI it gives the member's position in the
512 ms multiframe.

The member states are listed below. ``member_signal_fail`` is the OR of the
four, and is also 1 while the member's sink is disabled.

=======================  ================================================
State                    Condition
=======================  ================================================
loss of V5               two expected V5 positions in a row without
                         ``drop_v5``
loss of multiframe       no MFAS alignment
signal label mismatch    two labels in a row other than 101
CRC-3 failure            two bad CRC-3 packets in a row
=======================  ================================================

Each member also keeps five sticky alarms in its context word. Every byte of
the member sets the alarms of loss of V5, loss of multiframe and signal label
mismatch while these hold. A single bad CRC-3 packet sets the CRC-3 alarm, and
a BIP-2 block error the BIP-2 alarm. Software clears them (interface
description, section 4.8). A member that is not
tracked reports loss of V5, loss of multiframe and signal fail, and no alarm.
BIP-2 and CRC-3 errors of one member chosen by software are also counted.

9 Virtual concatenation and LCAS
================================

9.1 Distribution
----------------

The GFP stream of a group is split byte by byte over the members that carry
its payload, in ascending SQ. In each payload round the group supplies one
byte per payload member, the first to the lowest SQ. A member in DNU keeps its
SQ but takes no byte, so the payload members above it take the bytes in the
same order as before. The receive side reads the members of a group in the
same order at the same aligned position.

9.2 Fixed groups
----------------

A group without LCAS sends CTRL = FIXED on every member, with the SQ from the
member's configuration register. Every provisioned member carries payload all
the time, and the sink reads its members in SQ order. The signoff workload
uses fixed groups.

A fixed member's source state becomes FIXED at the ``add_packet_start`` after
the later of its ``MEMBER_CONFIG`` write and its group's enable (interface
description, section 4.7), and the member carries payload from the packet
start after that (section 9.3). Members whose writes fall on both sides of a
packet start therefore begin one packet (16 ms) apart, and the frames sent
meanwhile are spread over only some of the members, so a far end that reads
every member loses them. Writing all members of a fixed group before its
enable starts them at one packet start.

9.3 LCAS timing
---------------

The CTRL that a member sends in packet *k* describes its payload in packet
*k* + 1. Both sides therefore change the member order only at a packet
boundary.

The source decides at ``add_packet_start``, and its tables change in two
steps. The payload tables, ``tx_rs_ack`` and ``tx_gid`` change in the cycle
after the pulse, and the payload tables take the ``tx_*`` published at the
previous packet, so the payload follows the packet that announced it one
packet later. ``tx_ctrl``, ``tx_sq``, ``tx_provisioned`` and ``tx_mst`` change
during a pass over the 63 members that ends about 80 cycles after the pulse.
The K4 unit uses them only at V5 and K4 bytes, and the next of these comes at
least one round (378 cycles) later. The K4 unit takes ``tx_mst`` once, at the
start of a packet and before the pass, so that the CRC-3 covers the bits sent.
The pass after the start of packet *k* therefore computes each group's 8 MST
bits for packet *k* + 1 (add MFI + 1, mod 8), repeated in all 8 octets, and
the MST sent in a packet gives the claims at the start of the packet before
it. RS-Ack and MST change only between packets.
An RS-Ack toggle that the sink makes at a read boundary is sent from the first
add packet that starts after it, so it reaches ``GROUP_STATUS`` bit 2 and the
add bus up to 16 ms after that boundary.

The payload tables, which the GFP source reads, are listed below. The pass
marks ``src_sq_map`` and counts ``src_count`` from the states that it writes,
and the next pulse copies both.

================  ============  ===================================================
Table             Bits          Content
================  ============  ===================================================
``src_active``    1 per member  the member carries payload (NORM, EOS or FIXED)
``src_group``     2 per member  the member's group, from its configuration
``src_sq``        6 per member  the SQ that the member sent in the previous packet
``src_sq_map``    64 per group  bit *s* set when the member at SQ *s* carries
                                payload
``src_count``     7 per group   the number of payload members
================  ============  ===================================================

The sink applies the packets received in packet *k* when the group's reader
reaches the first byte of packet *k* + 1 (``rd_boundary``). Its tables
(``sink_*``) change 2 ``core_clk`` cycles later and ``sink_count`` 3 cycles
later. The group's ``sink_sq_map`` is cleared with ``sink_count`` and marked
again as the controller visits each member, which takes at most two scans of
the members (about 150 cycles). The reader reads the group next only after a
whole status round (378 cycles), when the map is complete again. A
received packet is matched to the boundary by its MFI mod 4. ``sink_wait`` is
refreshed by the member scan and is at most about 64 cycles old.

The sink tables, which the deskew reader reads, are listed below.

=================  ============  ==================================================
Table              Bits          Content
=================  ============  ==================================================
``sink_active``    1 per member  the member is in its group's read order
``sink_group``     2 per member  the member's group, from its configuration
``sink_sq``        6 per member  the SQ applied for the member, the configured SQ
                                 in a fixed group
``sink_sq_map``    64 per group  bit *s* set when a member in the read order has
                                 SQ *s*
``sink_count``     7 per group   the number of members in the read order
``sink_wait``      1 per member  the member is waited for (section 9.5)
=================  ============  ==================================================

The controller reaches its member state through one access port, one member per
cycle, written back in the next cycle. A received packet goes first, then a
register access, then a held command, and the free-running member scan takes
the remaining cycles.

9.4 Source
----------

The source states of a member, and the CTRL and SQ that it sends in each, are
listed below.

=======  ======================  ==============================================================
State    CTRL sent               Meaning
=======  ======================  ==============================================================
IDLE     IDLE, SQ 63             not in the group
ADD      ADD                     next SQ above the sequence, waiting for MST = OK
NORM     NORM or EOS             carries payload, EOS on the highest SQ of the sequence
DNU      DNU                     in the sequence, keeps its SQ, carries no payload
REMOVE   IDLE, with the SQ that  leaving, returns to IDLE at the next decision of its group
         it had in the sequence
=======  ======================  ==============================================================

A group is free when it is enabled in LCAS mode and is not waiting for
RS-Ack. At each packet boundary a free group applies the following, in this
order:

1. MST changes of its sequence members: NORM to DNU on FAIL, DNU to NORM on
   OK. A member in REMOVE goes to IDLE.
2. At most one change. The ADD member joins the sequence as NORM, and becomes
   EOS, once its MST is OK. Otherwise the pending command is taken: a remove
   puts the member in REMOVE and moves the members above it, a member in ADD
   included, down one SQ, and an add puts an IDLE member in ADD with the next
   free SQ.

Every change of step 2 starts a wait for RS-Ack. The wait ends when RS-Ack
toggles, or after 15 whole packets without a toggle, at the 16th packet start
after the change (256 ms), which sets the group's timeout alarm. A group whose
wait times out makes no other decision at that packet start. The round trip
takes about four packets, so a toggle never arrives after the timeout.

The source uses only fresh MST, which is MST received after the last change
was acknowledged:

* MST is taken only from members whose sink is enabled and not in signal fail.
* While the group waits, MST is discarded, except in the packet that carries
  the toggle.
* At the start of a wait and at a timeout every MST held is discarded, so no
  member changes state on a status sent before the far sink saw the change.

Commands are written to the member's command register (interface
description, section 4.7). A group holds one pending command and one ADD
member at a time. A command is checked against the state before the boundary
and is rejected, with the group's sticky rejected bit, when the group is not in
LCAS mode, another command is pending, or the member is in the wrong state (an
add needs an unprovisioned or IDLE member with its source enabled, a remove a
member in ADD, NORM, EOS or DNU). A command written during the pass that
follows ``add_packet_start`` is held and checked when the pass ends, and a
second command written in the same pass is rejected. A command that meets the
boundary taking the previous one of its group is kept.

Group and SQ writes are accepted only for a member that is idle, with both
enables off and in no table, and enable writes only while the member's LCAS
source is not busy. Other writes are rejected in the same way (interface
description, section 4.7). Each member has one SQ register, which holds the
fixed SQ in a fixed group and the assigned SQ in an LCAS group. After reset
every member is unprovisioned, RS-Ack is 0 and nothing is pending.

9.5 Sink
--------

The sink keeps the last good packet of every member. At a read boundary of a
group, where the reader starts packet *M*, it applies the packet with MFI
*M* - 1 of each member that has delivered one. A member whose packet failed
its CRC-3 check keeps its applied CTRL and SQ, while the packets of the other
members are applied. The waited members (``sink_wait``) are the members of
an enabled LCAS group whose sink is enabled, that are not in signal fail or
delay fail, and whose applied CTRL is not IDLE or whose last packet is ADD,
together with every member of a fixed group that is not in signal fail.

A group that reads no member yet starts only at a boundary whose packets
name a whole sequence. The members that sent NORM, EOS or DNU in packet
*M* - 1, together with every member in signal fail or delay fail whose applied
CTRL is NORM, EOS or DNU, must number the SQ of the EOS member plus one, and
no member that sent NORM or EOS may be in signal fail or delay fail. Without
an EOS the group starts only if no member sent NORM. Until then the group
keeps its tables and reads nothing, and the reader reports the boundary
again about every two rounds. Two members with one SQ are not found by this
rule and give MST = FAIL instead. A member that the far end names but that
never aligns holds the start of its group until its sink is disabled.

In an LCAS group the read order of the next packet is the members whose
applied CTRL is NORM or EOS, in the SQ that they sent, less every member in
signal fail or delay fail. A member that fails is read as filler until its
group's next boundary, and is then dropped from the read as if it had sent
DNU. A member in DNU or dropped from the read keeps its SQ, so the read order
can have gaps, and the members above a gap are read in SQ order as before.
In a fixed group every member whose sink is enabled is read, in its
configured SQ, and a failed member is read as filler (section 10.4). A member
whose sink is disabled leaves the read order of its fixed group at the group's
next boundary and is read as filler until then.

A lost packet keeps its member's old CTRL and SQ for one more packet. A change
that the far end makes on two members at once, such as a remove that moves the
members above down one SQ, can then be applied in two steps. For that packet
two members can share an SQ or both send EOS, and frames of that packet can be
lost. Two members that share an SQ give MST = FAIL for it.

The rules below were found by the Murphi model of the control packets
(section 17.4):

1. A member that was in signal fail is stale. It claims no SQ, and its MST
   reads FAIL, until a packet that it sent after repair has been applied, or
   has been received and is no change from its applied CTRL and SQ. A member
   outside an enabled LCAS group is not stale while it is out of signal fail.
2. RS-Ack toggles for a change that a boundary applies to a member that is
   not stale. A change is a new CTRL class (IDLE, ADD or sequence), a new SQ,
   or a move of EOS. The toggle is made at the first boundary, from that one
   on, at which every waited member has delivered its packet, and one toggle
   covers every change applied since the last one. A change that a lost
   packet splits over two boundaries is therefore acknowledged once, after
   its last part. A group's start toggles RS-Ack only for a member that was
   not stale before it.
3. EOS moving between NORM members counts as a change.
4. NORM and EOS are compared only between two NORM or EOS words, so DNU never
   toggles RS-Ack through the EOS comparison.
5. Only signal fail makes a member stale. A packet lost to a CRC-3 error
   never does.

The MST of SQ *s* of a group is OK when exactly one member claims it. A member
claims its SQ when its sink is enabled in an LCAS group, it is not in signal
fail or delay fail, it is not stale, and its applied CTRL is not IDLE. Two
claimants of one SQ give FAIL. ``tx_mst`` is computed in the pass that follows
``add_packet_start``, for the next packet (section 9.3).

In an LCAS group, a CTRL that is not defined, or a sequence CTRL from a member
that is held as idle and is not stale, sets the sticky unexpected-CTRL bit of
the member's group at each such packet. When a group starts while every
member is held as idle and sends NORM or EOS, the bit is therefore set by each
member that was not stale before the start.

A member that is being added and arrives later than its group must not
corrupt the group. Its delay is checked to fit (section 10.3) before its MST
is reported OK, and it is waited for from its first ADD packet, so the
group's read position waits for it at the boundary at which it joins
(section 10.4). A member that does not fit is never waited for. Its IDLE
packets arrive after the boundaries of their MFI and are never applied, but
one received after its signal fail ends its staleness (rule 1), so the
boundary that applies its first ADD packet toggles RS-Ack once.

The MST of SQ *s* is sent only in packets whose MFI mod 8 equals *s* div 8, so
a full MST report takes 8 packets (128 ms).

10 Deskew
=========

10.1 Bank mapping
-----------------

Member *m* uses bank *m* mod 8, and each member has 64 words of 64 bits, or
512 bytes, in its bank. A packet spans 4,352 = 8.5 x 512 bytes, so the byte
index inside the member's area is taken from the position in the 512 ms
multiframe, which makes an odd MFI add 256. The mapping is given below.

==============  =================================================
Quantity        Value
==============  =================================================
bank            *m* mod 8
byte index      (aligned + 256 (MFI mod 2)) mod 512
word address    64 (*m* div 8) + byte index div 8
byte lane       byte index mod 8, bits 8b+7 to 8b, one mask bit each
==============  =================================================

10.2 Depth
----------

At 272 bytes per ms, the 512 bytes of a member hold 1.882 ms. The required
1.5 ms of differential delay is 408 bytes, which leaves 104 bytes (0.38 ms).
Of these, 32 are given to the delay alarm, which allows a lead of 440 bytes
(1.618 ms), and 72 bytes (0.265 ms) remain for read-side lag.

10.3 Delay check
----------------

A member fails the delay check when its write position leads its group's read
position by more than 440 bytes. A member that was not read in the last round
(outside the read order, or in it but not live, as a member of a fixed group
that restarts) also fails when it trails the most advanced live member of its
group by more than 440 bytes,
because the reader would have to wait for it longer than the others' buffers
allow. A member that fails raises ``member_delay_fail``, is not waited for,
reports MST = FAIL and is read as filler while it is in the read order.
A member whose sink is enabled but that has not written since the CORE was
reset also fails. A member whose sink is disabled has no written position, so
its ``member_delay_fail`` is held low. Such a member is in signal fail and out
of every LCAS table anyway.
A member without K4 alignment or MFI clears its written position at each of
its bytes, so it is read as filler and never waited for at the position of an
earlier write, and its next write is a restart (section 10.4).

10.4 Reader
-----------

Each group has a read position. Once per round of 63 slots (378 ``core_clk``
cycles) the reader takes, for every group, the smallest written position over
the members that it waits for, one member per slot, never by a 63-input
reduction in one cycle. It waits for every member in ``sink_wait`` or
``sink_active`` and reads only those in ``sink_active``. A member that is
waited for but not yet read is held to the 440-byte rule against the most
advanced live member (section 10.3), so a member that joins later than its
group holds the group's read position until it has written it. The scheduler
picks a group whose read position is complete, takes the next SQ that is set
in the group's ``sink_sq_map``, and reads the byte of the member in the read
order that has this SQ. The SQs of a position are taken in ascending order,
one a slot, and after the highest one the read moves to the next position.
A gap in the map costs no slot. A live member is one that the reader waits for,
that has written, and that is in neither signal fail nor delay fail.

After reset, or while a group has no live member, the group's read position
moves to the next packet start of the first member that writes. The group
then reads nothing while a member that it waits for has not yet written at
all, as happens between a member's K4 alignment and its first packet (section
8.4). It starts once every such member has written, or once its most advanced
live member leads the read position by 408 bytes, the required differential
delay, so that a member that never writes cannot hold its group. A member
whose first write lies before the read position is then waited for from the
start. This wait applies only when the group is placed. In a group that is
being read, a member that has not yet written is read as filler.

A group that has no member in its read order (``sink_count`` 0), such as an
LCAS group before it starts (section 9.5), keeps its read position at a packet
start and reports the boundary there about every two rounds once every live
member has reached it. A member that has written but is not live holds these
reports back until the most advanced live member is 256 bytes in. Once the
boundary has been reported and that member is 408 bytes in, the read position
moves to the next packet start, so that no member of a group that waits to
start fails the 440-byte rule. The read position also moves on when its
slowest live member is already past the next packet start.

A member restarts after its first write following a reset, and after any
jump in its write positions. From then until its group's read position reaches
the first packet start at or after that write, the member is neither read
(it gives filler) nor waited for, and it reports delay fail. A member that
restarts alone while its group is read therefore reports delay fail until the
read reaches that packet start, for up to one packet (16 ms). In an LCAS group
it reports MST = FAIL meanwhile (section 9.5). A path change or a TU-12
pointer jump can instead leave a member's K4 multiframe count a VC-12
multiframe or more off, because the count advances at every V5, a bridged one
included. The member is then misaligned until two MFAS checks fail and it
aligns again (section 8.4), and its group's frames end with ``rx_err``
meanwhile. This lasts up to two multiframes (32 ms), the hunt of up to
31.5 ms and one packet, or 79.5 ms in all.

After a reset of the drop FIFO every member writes again within about 4 us of
the end of the pause of section 4.2, past the bytes lost in the reset, so every
member restarts and each group soon has no live member. At the end of the
first round in which none is live, the read position moves to the next packet
start of the first member, where the other members resume too, and each
restart ends at the member's next status check. The delay fail of each member
therefore lasts one or two rounds (3.2 to 6.4 us). An LCAS member that was
read goes to DNU at the boundary reported with this move, goes on claiming its
SQ, and is read again once its group starts anew. The MST that the chip sends
is therefore not changed by the reset, with two exceptions:

* A member whose first write after the pause lies after the packet start to
  which its group's read position moves, because the members of the group
  straddle a packet start when they resume, stays in restart until the read
  position moves on to the following packet start. The group waits to start
  by then, so this happens once its most advanced live member is 408 bytes
  past the first packet start, and the member reports FAIL for up to about
  3 ms.
* An add packet whose MST pass (section 9.3) falls within the restart reports
  FAIL for the restarting SQs of its octet.

The timing of one member byte through the banks is listed below.

==========================  ===============================================
Step                        Slot cycle
==========================  ===============================================
write issued                c0 of the slot after the drop slot
write reaches the bank      end of c2
position counts as written  from c3
read reaches the bank       end of c5
byte handed to the sink     c2 of the next slot
==========================  ===============================================

Address and read data are registered beside each bank, and the bank mux has a
cycle of its own, so the path from the scheduler to a bank and back is three
registered hops. A bank never sees a read and a write in one cycle.

The reader makes one read per slot, 19.67 million per second, against the
17.14 million payload bytes per second of 63 members, so it has 14.8% to
spare. A failed member is read as 0x00 with the filler flag until LCAS removes
it, so it never stops its group. A frame that contains filler is delivered
with ``rx_err`` and counted as a pFCS error. When a group's sink queue is full
the sink ends the current frame with ``rx_err`` and drops its rest, so the
reader is never held up.

11 GFP
======

11.1 Profile
------------

The chip uses frame-mapped GFP as G.7041 defines it, with the profile listed
below. Every field is sent most significant byte and bit first.

====================  ==========================================================
Field                 Value
====================  ==========================================================
PLI                   16 bits, length of the payload area: client + 8
cHEC                  CRC-16, x^16 + x^12 + x^5 + 1, register cleared, over
                      the PLI
core header XOR       B6 AB 31 E0 over PLI and cHEC
type                  0x1001: PTI 000 client data, PFI 1, EXI 0000, UPI 0x01
                      frame-mapped Ethernet
tHEC                  CRC-16 as cHEC, over the type
client frame          64 to 1,600 bytes, Ethernet FCS included
pFCS                  CRC-32, IEEE 802.3 polynomial, register preset to ones,
                      result complemented, not bit-reversed
scrambler             x^43 + 1, self-synchronous, payload area only
idle frame            PLI 0, cHEC 0, sent as B6 AB 31 E0
====================  ==========================================================

The known values of these checks are listed below. All are checked by the
reference model's self test.

=====================================  ===============
Check                                  Value
=====================================  ===============
CRC-16 of "123456789"                  0x31C3
pFCS CRC-32 of "123456789"             0xFC891918
CRC-3 of "123456789"                   0x3
idle frame as sent                     B6 AB 31 E0
payload header as sent before
scrambling                             10 01 13 52
=====================================  ===============

11.2 Scrambler
--------------

The scrambler sends each payload-area bit XORed with the bit it sent 43 bits
earlier. It advances only on payload-area bytes and holds its state over core
headers and idle frames. Scrambler and descrambler of each group start from
zero after reset.

11.3 Source
-----------

Each group stores whole frames in its share of the source buffers (section
12.2) and sends them only when complete, with scrambling added as they are
read. A frame is stored word-aligned in 64-bit words: a header word with the
core header as sent and the payload header (10 01 13 52), the client bytes,
then the pFCS. A group with no complete frame sends idle frames. A group
that carries no payload, such as after a CORE reset until it is provisioned
again, sends nothing; the frames in its share wait and are sent once it
carries payload, and ``tx_ptpa`` holds the switch while the share is full
(section 12.3). The first frame sent once the group carries payload has no
idle frame ahead of it, so a far end that is hunting takes its core header for
the delineation and loses that frame (section 11.5).

The frames that the source refuses are listed below, each with the group's
counter that counts it (interface description, section 4.5).

==========================================  ==================================
Case                                        Outcome
==========================================  ==================================
client frame over 1,600 bytes               dropped as it arrives, oversize
client frame under 64 bytes                 dropped at its end, undersize
``tx_sop`` inside an open frame             open frame discarded, aborted
LINE reset alone                            open frame discarded, aborted
CORE reset or ``rst_n``                     open frame discarded, not counted
                                            (the reset clears the counters)
no space left in the share                  open frame discarded, aborted,
                                            sticky overflow bit set
==========================================  ==================================

11.4 Member window
------------------

The group streams reach the add side through a double-buffered member window,
which holds one byte per member for a payload round. The GFP source fills one
half in SQ order while the K4 unit reads the other in column order, and
``win_swap`` exchanges them one cycle before the first ``win_rd_en`` of every
payload round. A read in the ``win_swap`` cycle still returns the previous
round's byte, and the K4 unit never reads in that cycle. ``win_rd_byte`` is
valid in the cycle after ``win_rd_en``. The fill starts 16
``core_clk`` cycles after ``win_swap``, using the source tables of that
moment. In each round the fill takes the SQs set in a group's ``src_sq_map``
in ascending order, one byte each, and writes every byte to the payload
member of the group whose ``src_sq`` it is. A member without payload reads 0.

11.5 Sink delineation
---------------------

Each group's sink delineates by the cHEC. In HUNT it checks a 4-byte window at
every byte offset. One correct header with a PLI of at most 1,608 bytes (the
payload area of a longest client frame) moves it to PRESYNC, and the next
correct header at PLI distance to SYNC. The PLI bound keeps a false match in
scrambled payload, whose PLI is random, from holding the group in PRESYNC for
up to 65,535 bytes, which at six members takes about 40 ms. A far end that
sends longer frames is still followed once the sink is in SYNC. A cHEC error in PRESYNC or SYNC returns it to
HUNT, whose window starts one byte after the first byte of the failed header.
No single-bit correction is made. Frames are delivered only from SYNC, so the
frame whose header ends HUNT is never delivered. The descrambler runs on
payload areas in PRESYNC and SYNC.

The outcome of each received frame is listed below, with the counter that it
steps.

==============================  ==========================================  ===============
Received frame                  Outcome                                     Counter
==============================  ==========================================  ===============
cHEC error                      HUNT                                        HEC_ERRORS
idle frame                      discarded                                   none
payload area under 9 bytes      discarded (PLI 1 to 8)                      DROPPED
tHEC error                      discarded                                   DROPPED
type other than 0x1001          discarded                                   DROPPED
pFCS error or filler            delivered, ``rx_err`` with ``rx_eop``       FCS_ERRORS
client over 1,600 bytes         first 1,600 bytes delivered, ``rx_err``     OVERSIZE
                                with ``rx_eop``, rest dropped
queue full in a frame           frame ended with ``rx_err``, rest dropped   OVERFLOWS
queue full at a frame start     frame dropped whole                         OVERFLOWS
good frame                      delivered                                   FRAMES
==============================  ==========================================  ===============

The first client frame after SYNC is descrambled correctly when the PRESYNC
frame had at least 6 payload bytes or both sides have not sent a payload since
reset. Otherwise it can arrive with a pFCS error.

11.6 Sink queues
----------------

The 256-word sink FIFO is divided equally between the groups, so each group
has a circular queue of 64 words at address 64 *g*. The fields of a queue word
are listed below.

=====  ===========================================
Bits   Field
=====  ===========================================
15:0   data, first byte on 15:8
16     start of frame
17     end of frame
18     mod, only bits 15:8 valid
19     error, only with end of frame
=====  ===========================================

The last free word of a queue is kept for a closing word. A frame that reaches
it ends there. The word stored there keeps its data and carries end of frame
and error, and the rest of the frame is dropped. A frame that starts on a full
queue is dropped whole.

12 POS-PHY and flow control
===========================

12.1 Buses
----------

Both POS-PHY buses are Level 2, 16 bits wide, in the LINE domain, with one
port per group (ports 0 to 3). ``tx_data[15:8]`` and ``rx_data[15:8]`` carry
the first byte of a word. ``*_mod`` is high on a last word whose second byte
is not valid. A transmit burst is at most 32 words (64 bytes) and a receive
burst at most 16 words (32 bytes). Polling and selection are in the interface
description (section 2).

The addresses stay 3 bits wide, so addresses 4 to 7 exist on both buses and
have no group. ``tx_ptpa`` and ``rx_prpa`` read 0 when they are polled, a
transmit transfer selected at one of them is discarded without changing any
group, and a receive selection at one of them gives no word.

12.2 Source share and largest frame
-----------------------------------

The four source buffers hold 4 x 512 words of 64 bits, 16,384 bytes, shared
equally between the groups. At four groups each group has one buffer, a share
of 512 words (4,096 bytes), which is freed as it is read.

A longest frame takes 8 + 1,600 + 4 = 1,612 bytes with its header word and
pFCS, or 202 words. It leaves 310 free words in a 512-word share, which is
more than the 32 that ``tx_ptpa`` needs (section 12.3), so the next frame can
arrive while a longest frame waits whole. The share condition is

  202 + 32 <= 512 words,

with 278 words to spare. A share holds two longest frames and the burst
allowance (2 x 202 + 32 = 436 words), so a second longest frame can be
stored whole while the first is being sent.

12.3 tx_ptpa
------------

``tx_ptpa`` for a group is asserted when its used words are at most its share
less 32 words (256 bytes), 480 of its 512 words. It is low for addresses 4 to
7, and after a reset as section 4.2 describes. The GFP source refreshes the
condition of each group every 8 ``core_clk`` cycles.

A burst may run from the end of one frame into the next, and the bus has no
``tx_stpa``, so a threshold taken from the open frame's remaining length could
let the next frame overflow the share. The threshold is a full burst plus the
words in flight. The switch may select a port only on a ``tx_ptpa`` sample
taken after its previous selection of that port. The words that such a sample
has not seen are therefore at most the previous burst, the new burst, the words
in the pad registers, the crossing FIFO and the writer, and up to 2 words that
arrive while the condition waits for its refresh, 78 POS-PHY words (156 bytes,
20 buffer words) in all. These words touch at most four frames, whose header
words, pFCS and padding take at most 10 buffer words, and 20 + 10 is within the
32. None of these terms depends on the share.

Because a complete frame is always read out and its space freed once the
group carries payload, the free share of such a group returns to the whole
share when the switch stops, so the rule cannot leave it waiting for space
that never comes. A group that carries payload sends idle frames only when the
switch has nothing for it.

12.4 rx_prpa
------------

The receive side fetches on selection. When the switch selects a group, the
CORE reads the group's queue, one word per core slot, into one 8-word crossing
FIFO that all groups share, and the LINE side drives each word as it arrives,
with ``rx_val`` high. While ``rx_enb_n`` stays low, the first word comes at
most 9 ``line_clk`` cycles after the selecting edge, as derived at the end of
this section. A transfer ends with the first of these words:

* the 16th word,
* a word with end of frame,
* the word that leaves the queue empty when it is read.

The queue marks a word as the last one when the group's count is one at the
read, so a transfer never waits for the line to bring more words. A word that
arrives after that read waits for the group's next selection.

Before its selection a group has at most one word outside its queue. It is
the frame start that ends the drop after a LINE reset (section 4.2), which
the CORE half of the receive port holds and sends as the first word of the
group's next transfer. The closing word after a reset carries no data and is
made at the selection. The crossing FIFO holds words of the transfer in
progress only.

``rx_prpa`` for the polled group (0 to 3) is asserted when any of the
following holds:

* its queue holds at least 8 words, or an end of frame and at least one word,
  and the group is not dropping the rest of a frame cut by a LINE reset,
* a closing word is pending for it after a reset (section 4.2),
* a held frame start is waiting, and it ends its own frame or the queue
  behind it meets the first condition.

An end of frame counts only while the queue still holds a word, because the
end leaves its count three cycles after the read that empties the queue, and
a selection in that gap would wait for a word that may not come for
milliseconds.

The depth rule follows. It holds for a switch that selects a group only on an
``rx_prpa`` sample taken after its previous transfer of that group ended
(interface description, section 2.3). Such a sample shows the queue after the
last read of that transfer, because ``rx_prpa`` follows the read before the
last word reaches the bus. A queue has 64 words, and its last free word is
kept for a closing word, so 63 hold data. A long frame therefore always
reaches 8 words and raises ``rx_prpa``, and a full transfer of 16 words fits
in the queue. A held frame start has left the queue, so it takes none of its words,
and a transfer that begins with it takes at most 15 more. No word of a
transfer leaves the queue before the selection, so the burst needs no
allowance for words in flight.

The CORE reads a word every 50.85 ns, while a group of all 63 members adds
one every 116.7 ns, so the reads overtake the arrivals and every transfer ends
within 16 + 9 = 25 ``line_clk`` cycles (1.29 us) of its selection, whatever
the size of the group. Readiness at 8 words rather than 16 leaves 55 free
words while a round-robin switch serves the other three ports, which takes at
most 3 x 25 = 75 ``line_clk`` cycles (3.86 us). A group of all 63 members
receives at most 17.14 million bytes per second, 8.57 million words, or 34
words in that wait, which the 55 free words hold. They also hold while a group
that has just started reads its backlog with every spare read slot (section
10.4), faster than its line rate, because the reader makes at most one read
per slot. That is 19.67 million bytes per second, or 38 words in the wait.

A group of one member beside a group of 62 shows why the third end is needed.
The small group adds a word every 7.35 us (136,000 words per second), so it is
ready at 8 words after 58.8 us. Its transfer takes those 8 words and ends on
the eighth, at most 17 ``line_clk`` cycles (0.87 us) after the selection,
during which the large group adds at most 8 words at 8.43 million words per
second. A transfer that waited for a 16th word or an end of frame would stay
open 58.8 us longer, and the large group would receive 496 words in that
time, against 55 free words that it fills in 6.5 us.

The LINE side starts a transfer only once two of its words, or its last word,
have crossed. From then on it has the next word at every following edge with
``rx_enb_n`` low, until the last. The CORE pushes a word every 50.85 ns, 0.59
ns sooner per word than ``line_clk`` takes one, so a word can reach the LINE
side a cycle late only when the bits of the crossing's Gray-coded write pointer
arrive skewed, and the second word held at the start covers that cycle. The
start costs one ``line_clk`` cycle. The switch therefore sees the end of a
transfer as the first cycle in which ``rx_val`` is low after an edge with
``rx_enb_n`` low. Words dropped after a LINE reset are the exception, since
they leave ``rx_val`` low in mid-transfer. After a word that ends a transfer
without a mark, the next edge with ``rx_enb_n`` low is not a selection, also
when the switch pauses before it, and the transfer ends there as the switch
sees it.

The bound on the first word follows from the crossing, with the wire delay of
up to one ``core_clk`` period that every crossing path is allowed. The LINE
side passes the selection on as a toggle one edge after the selecting edge,
and its two-flop synchronizer and one more CORE stage present it to the CORE
within 4 ``core_clk`` cycles. The CORE reads the group's queue at the next read cycle of a slot,
within 7 cycles, or within 12 when the request meets the drain of a frame cut
by a LINE reset, which finishes its current word first. The macro puts the
first two words into the crossing FIFO 3 and 9 cycles after that read. The
write pointer of the second word therefore reaches the LINE side at most
51.44 ns plus 21 ``core_clk`` cycles (229 ns) after the selecting edge, 28 ns
before edge 5, or 26 cycles (272 ns) during a drain, 37 ns before edge 6. It
is taken at that edge, and two more synchronizer stages and the output
register drive the first word after edge 8, or 9 during a drain. The pointer
of the first word arrives 6 cycles sooner and is taken by edge 4 (5 during a
drain), so a first word that ends its transfer alone, or that is taken at the
same edge as the second, comes no later although it waits one edge more for
the registered empty flag.

13 Memories
===========

The 14 macros are the kit's single-port SRAMs with BIST ports, listed below.

=================  ================================  =====  ==========================================
Memory             Macro                             Count  Organisation
=================  ================================  =====  ==========================================
Context            RM_IHPSG13_1P_64x64_c2_bm_bist    1      one word per member, 63 used
Deskew banks       RM_IHPSG13_1P_512x64_c2_bm_bist   8      member *m* in bank *m* mod 8, 64 words per
                                                            member, byte writes by bit mask
Source buffers     RM_IHPSG13_1P_512x64_c2_bm_bist   4      16 KB, one buffer of 4 KB per group, freed
                                                            as read
Sink FIFO          RM_IHPSG13_1P_256x32_c2_bm_bist   1      64 words per group, 16-bit data and flags
=================  ================================  =====  ==========================================

Every SRAM ties A_DLY to 1. Its functional read data is registered at the
macro's pins with no logic before the register. The shares of the source
buffers and the sink FIFO are derived for four groups (section 1).

``vcat_mbist`` runs a March C- test (up w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0, up r0) over all 14 macros at once through their BIST ports, first
on a solid and then on a column-striped background. A run takes 10,240
``core_clk`` cycles, about 87 us. The broadcast is registered on the way, and
each wrapper compares the registered read data 4 cycles after the access and
keeps a sticky fail flag. A_BIST_EN changes only with both enables low for a
cycle on either side, as the macro datasheet requires. BIST runs in func mode
and takes every macro, so traffic during BIST is lost.

14 Floorplan
============

14.1 Core
---------

The core is an L whose northeast third of each side is empty, with no cells,
rows, signal wires or grid, for the jitter attenuator of the next revision.
Its area follows from a utilization of 52%, counted as standard cells and
macros over the L's area. The macro sizes are listed below.

=============  ==================================  =====  =========
Macro          Size                                Count  Area
=============  ==================================  =====  =========
512x64         784.48 x 191.34 um, 0.150 mm2       12     1.80 mm2
64x64          784.48 x 64.36 um, 0.050 mm2        1      0.05 mm2
256x32         416.64 x 118.78 um, 0.049 mm2       1      0.05 mm2
all                                                14     1.90 mm2
=============  ==================================  =====  =========

The plan estimated 32,000 cells. The design is sized instead by synthesis at
four groups (run syn04), which gives 58,473 instances: 58,359 standard cells,
100 pads and 14 macros. The core is therefore derived from the
measured area, as the floorplan stage of the flow does. The synthesized area
of 4.444 mm2 holds 1.440 mm2 of pads (80 x 180 um each) and 1.901 mm2 of
macros, which leaves 1.103 mm2 of standard cells. The scan stage replaces the
14,188 plain flops by scan flops, 14.5 um2 larger each, which adds 0.206 mm2.
The derivation is listed below for the plan, for eight groups (syn02) and for
four groups (syn04).

=========================  ====================  =========================  =========================
Quantity                   Plan                  syn02, eight groups        syn04, four groups
=========================  ====================  =========================  =========================
standard cells             32,000                65,618                     58,359
cell area with scan flops  0.85 mm2              1.295 + 0.250 = 1.545 mm2  1.103 + 0.206 = 1.309 mm2
cells and macros           2.75 mm2              3.446 mm2                  3.210 mm2
L area at 52%              5.29 mm2              6.626 mm2                  6.173 mm2
bounding square            sqrt(5.29 x 9/8)      sqrt(6.626 x 9/8)          sqrt(6.173 x 9/8)
                           = 2.44 mm             = 2.730 mm                 = 2.635 mm
notch                      0.81 x 0.81 mm        0.91 x 0.91 mm             0.88 x 0.88 mm
=========================  ====================  =========================  =========================

A bounding square of side *a* less a notch of *a*/3 keeps 8/9 of the square,
which gives the factor 9/8.

The cells and flops of each unit at four groups are listed below. They come
from a second synthesis of the syn04 tree that keeps the module boundaries,
which counts 58,862 cells with the same flops.

=====================================  ======  ======  ==================================================
Unit                                   Cells   Flops   Size held by
=====================================  ======  ======  ==================================================
``vcat_lcas``                          20,367  3,346   sink, source and configuration state of the 63
                                                       members, evaluated over all 63 at each boundary
``vcat_deskew``                        11,634  3,817   written position and restart state of the 63
                                                       members, registers of the 8 banks, read position
                                                       of each group
``vcat_gfp_source``                    10,536  3,117   member window of 63 bytes in two halves, frame
                                                       store, scrambler and counters of each group
``vcat_k4``                            5,696   963     add and drop slot pipelines, BIP-2 of the 63
                                                       members
``vcat_gfp_sink``                      4,228   1,524   delineation, descrambler and counters of each
                                                       group, queue pointers
``vcat_posphy_rx``                     1,613   386     frame start held for each group after a LINE
                                                       reset, crossing FIFO
``vcat_line_if``                       1,538   483     crossing FIFOs, column counters
``vcat_posphy_tx``                     742     255     crossing FIFO
``vcat_regs``, ``vcat_spi``,           1,105   297     register file, SPI slave, BIST sequencer, clock
``vcat_mbist``, ``vcat_clock_reset``                   and reset logic
logic between units, pads              1,403   0       ``vcat_core`` glue and the 100 pads
=====================================  ======  ======  ==================================================

Most of the size follows the 63 members rather than the groups. The LCAS,
deskew and K4 units and the member window (3,607 of the GFP source's cells)
take 41,304 of the 58,862 cells in the table above (70%). The effect of the
group count itself comes from the flat synthesis of syn04, which ran on the
last RTL at eight groups as well: 69,243 cells at eight groups against 58,473
at four, 10,770 cells (15.6%) fewer. The syn02 column of the derivation above
comes from an earlier RTL at eight groups, so its difference of 7,259
standard cells from syn04 is not the effect of the group count. The member
units alone are above the planned 32,000 cells, so no group count in the
accepted range reaches the plan.

14.2 Die
--------

The die is the larger of the pad ring and the core with its clearance. The
south side needs 26 receive pads, 4 transmit pads, one core supply pair and
two I/O supply pads, which is 34 slots of 80 um. With 70 um of seal ring,
70 um of bond pad and 180 um of pad depth at each end, the ring alone gives a
side of 2 x (70 + 70 + 180) + 34 x 80 = 3,360 um. The ring is 320 um deep,
and the core keeps at least 40 um from it, so a core wider than
3,360 - 2 x 360 = 2,640 um sets the die instead. The clearance holds the core
ring (4.5 um of offset and two 5 um rings 2 um apart, 16.5 um in all) and the
turn of the pad wires into the core. It was 60 um up to so11, and the fixes of
review rows D28 to D30 grew the core past what 60 um leaves in a die of
3,420 um. Such a die is rounded up to
20 um and spreads the same 34 slots at a wider pitch, with fillers between
them. The core-facing part of the east side holds its 20 transmit pads and two
I/O supply pads.

The die must also keep every core pad of the north and east sides facing the
core, that is with its centre below the notch edge. The east side holds 23
such slots (20 transmit pads and a core supply pair with a filler slot), and
the last centre lies at 320 + 22 x 81 + 40 = 2,142 um. The floorplan grows the
die in 20 um steps until it does. The die for the plan, for syn02, for the four-group netlist of run so07
(with 60 um of clearance) and for the netlist of run fl5 (40 um) is listed
below.

========================  ==============  ====================  ======================  ======================
Quantity                  Plan            syn02 (8 groups)      so07 (4 groups)         fl5 (4 groups)
========================  ==============  ====================  ======================  ======================
core side                 2,440 um        2,730 um              2,636 um                2,673 um
core with clearance       3,200 um        2,730 + 760 =         2,636 + 760 =           2,673 + 720 =
                                          3,490 um              3,396 um                3,393 um
die from the core         3,360 um        3,500 um              3,400 um                3,400 um
notch edge, east side     n/a             n/a                   2,139 um at 3,400 um,   2,143 um at 3,400 um
                                                                2,151 um at 3,420 um
die                       3,360 um        3,500 um              3,420 um (east pads)    3,400 um
die area                  11.29 mm2       12.25 mm2             11.70 mm2               11.56 mm2
pad pitch                 80 um           84 um                 81 um                   81 um
gap between pads          0               4 um, for fillers     1 um, for a filler      1 um, for a filler
========================  ==============  ====================  ======================  ======================

In fl5 the core L spans 363.84 to 3,036.48 um in x and 362.88 to 3,035.34 um
in y, and the notch starts at (2,145.60, 2,143.26) um. The L holds 6,347,787
um2. The specification's goal for the die area is at most 11,696,400 um2
(3,420 x 3,420 um), and the die of fl5 takes 11,560,000 um2. The sign-off run
so13 checked the same layout.

14.3 Macro placement
--------------------

The macros block Metal1 to Metal4 and have their pins on one long edge, so
signals cross a macro only on Metal5 and only east to west. Macros are placed
in facing pairs with their pins toward a shared channel of logic, with halos
of at least 40 um, and never between a pad side and the logic that serves it.
A band of about 250 um along every pad-facing edge is kept for pad logic. The
edges that face the notch need no band, so macros may sit flush against them.

The placement follows the data flow and the macro sizes. A pair of 512x64
macros with its channel takes about 784 x 443 um.

* The eight deskew banks form two columns of two facing pairs in the south
  arm, about 1,809 x 1,045 um, with the read scheduler and bank mux in the
  centre gap, so that every bank is within about 0.9 mm of it. The block
  stands 200 um above the south edge, less than a full pad band, because
  the 2,636 um core has no more height to spare (see below).
* The four source buffers form two facing pairs, about 784 x 1,045 um, 140 um
  west of the notch beside the GFP source logic and close to the west add
  pads, with the top of the column 153 um below the north edge.
* The context SRAM lies along the north band beside the K4 unit. Where the
  north arm is too narrow to keep a halo beside the source buffers, it stands
  diagonally above the top source buffer with 45 um between them in height.
* The sink FIFO lies in the south band east of the deskew block, with its
  pins up, near the ``rx_val`` and ``rx_prpa`` pads.

At four groups the column of source buffers and the deskew block with the
sink FIFO under it did not fit the height of the core with a corridor of at
least 120 um between them, which global routing needs (run pl03). With the
sink FIFO beside the deskew block and the block lowered, the corridor is
183 um.

The POS-PHY transmit path from the east pads to the source buffers runs
through the channel between the deskew block and the notch line, registered on
the way.

15 Power
========

15.1 Grid
---------

The grid uses Metal1 rails, Metal5 straps that also cross each SRAM's Metal4
supply pins, TopMetal1 and TopMetal2, with a core ring on TopMetal1 and
TopMetal2 that follows the L. Nothing of the grid enters the notch. It is fed
only from the ten core supply pads: two pairs on the west, one for each arm
of the L, and one pair each on the north, south and east, near the middle of
the part of the side that faces the core. Signals route on Metal1 to Metal5,
so the two top metals carry supply alone. The grid is listed below.

================  ===========  ========  ==========  =====================================
Layer             Direction    Width     Pitch       Connection
================  ===========  ========  ==========  =====================================
Metal1 rails      horizontal   0.44 um   3.78 um     to TopMetal1 by via stacks of at
                                                     most five cuts across
Metal5            horizontal   2.2 um    30 um       over the SRAMs only, to their Metal4
                                                     pins and to TopMetal1
TopMetal1         vertical     9 um      50.4 um     to TopMetal2 at every crossing
TopMetal2         horizontal   5 um      50.4 um     to the ring
Ring              both         5 um      7 um        TopMetal2 on the north and south,
                                                     TopMetal1 on the west and east
Feed              to the pad   28 um     one a pad   TopMetal1 and TopMetal2
================  ===========  ========  ==========  =====================================

The pitch is that of one net, and the straps of VDD and VSS alternate at half
of it. TopMetal2 straps stay at 5 um, the widest that the kit's wide-metal
spacing rule leaves alone, and both pitches leave room for the two ring wires
along the notch between the straps. The via stacks to the rails are held to
five cuts across, so that a strap takes about 2 um of Metal2 to Metal4 below
it rather than its full width.

Each core supply pad feeds the ring wire of its net through a TopMetal1 and a
TopMetal2 strap 28 um wide, joined by via arrays wherever they overlap each
other or a wire of their net on the other layer, so both nets have the same
layer mix. In the pads the VSS bus lies between the VDD bus and the core on
TopMetal1, and only VDD has a bus on TopMetal2, so the VDD TopMetal1 strap
starts clear of the pad and the VSS TopMetal2 strap starts over its
TopMetal1 bus. VDD is the outer ring wire. VSS crosses it on the layer that
the ring does not use, where the VDD straps of the grid are cut back. A feed
stays under 30 um wide, above which the kit wants slits in a top metal, and
it moves along its pad until every grid strap of its own net near it lies
wholly within it.

15.2 Static drop
----------------

Static IR drop must stay within 2% per rail at 1.25 times the full-load power
and at 1.25 times the scan-shift power with random fill. Static drop scales
with current, so the limit at the workload's own power is 2% / 1.25 = 1.6%,
or 19.2 mV at 1.2 V. The chip is one level, so the whole budget belongs to
it. The grid is sized for about 1.3% at the workload's power, which leaves a
quarter of the budget for the pads' own buses and for local peaks.

The first grid was sized for an estimate of 30 to 60 mW. At eight groups the
workload drew 113.71 mW (run so04), or 19.0 mA for each of the five pads of a
net, and VSS dropped 1.94%. That grid had 4.4 um straps at 75.6 um on both
top metals and 5 um feed straps. A VSS feed reached the ring through one or
two via arrays of 2 x 2 cuts (0.55 ohm each at 2.2 ohm a cut), so a feed on
the west took about 1.1 ohm, or 21 mV at 19 mA, in its vias alone. The drop of
the reworked grid is derived below for a pad current *I* = *P* / (1.2 V x 5).
The mesh is taken as a sheet whose resistance is that of the strap layer times
its pitch over its width, and a feed spreads into it over a half plane from
the half-width of the feed (2.5 or 14 um) to about half the distance between
feeds (900 um), which gives a resistance of the sheet's times ln(900 / r) / pi.
The estimate for the so04 grid lies above the 23.3 mV that so04 measured,
so it errs on the safe side.

=================================  =======================  =======================
Element                            so04 grid                Reworked grid
=================================  =======================  =======================
TopMetal1 mesh (0.021 ohm/sq)      0.361 ohm/sq             0.118 ohm/sq
TopMetal2 mesh (0.0145 ohm/sq)     0.249 ohm/sq             0.146 ohm/sq
mesh, geometric mean               0.300 ohm/sq             0.131 ohm/sq
crossing TopMetal1 to TopMetal2    4 cuts, 0.55 ohm         8 cuts, 0.28 ohm
VSS feed, strap and vias           0.9 to 1.4 ohm           about 0.08 ohm
spreading from one feed            0.56 ohm                 0.17 ohm
drop at 19.0 mA (113.71 mW)        about 28 mV, 2.4%        about 5 mV, 0.40%
=================================  =======================  =======================

The estimate leaves out the rails and via stacks between a cell and the
nearest strap of its net, at most 25.2 um of Metal1 (7.7 ohm) and one stack
of five cuts a level (about 17 ohm), which matter only where cells of high
current cluster.

15.3 Measured drop
------------------

The drop of each rail is listed below against the specification's limits.
Every case was measured on the present layout, the one that the sign-off run
so15 signed off. In so15 the chip drew 108.71 mW in the workload's
measurement window, 97.63 mW of it in the core and 11.08 mW in the pad cells,
whose current the drop leaves out, and scan shift with random fill drew
39.75 mW in the core. The workload case at its own power is the sign-off
command's ir check of so15, and the shift case the project's own check in
so15, which reads the via resistance of the technology LEF. The workload case
at 1.25 times its power comes from the mode reports on the so15 database (run
mr06), with the same model as the shift case.

=======================================  ========  ========  =======
Case                                     VDD       VSS       Limit
=======================================  ========  ========  =======
workload power (97.63 mW in the core)    0.44%     0.41%     1.6%
1.25 x workload power (97.63 mW)         0.88%     0.94%     2.0%
1.25 x scan-shift power (39.75 mW)       1.12%     0.82%     2.0%
=======================================  ========  ========  =======

The first estimate of core power, made for the planned 32,000 cells, was 30
to 60 mW, or 25 to 50 mA, which is 5 to 10 mA for each of the five VDD pads.
The power measured since is listed below beside it. The so04 figures come
from the final netlist of an eight-group RTL, so10 from the four-group RTL
before the fixes of review rows D28 to D30, so12 from release 1.1 and so15
from the present layout. The workload's figure is the chip's, pad cells
included, averaged over its measurement window.

=======================  ==============  =============  =============  =============  =============
Power                    First estimate  so04, eight    so10, four     so12, release  so15, present
                                         groups         groups         1.1            layout
=======================  ==============  =============  =============  =============  =============
workload (full load)     30 to 60 mW     113.71 mW      99.53 mW       107.19 mW      108.71 mW
scan shift, random fill  none            41.62 mW       38.10 mW       39.08 mW       39.75 mW
=======================  ==============  =============  =============  =============  =============

16 Timing budgets
=================

16.1 SRAM read and hold
-----------------------

The binding path is the 512x64 SRAM read. The budgets at the slow corner are
listed below.

==================================  ========================================
Item                                Value
==================================  ========================================
512x64 clock to output              6.42 to 6.56 ns, 6.9 ns with 5% derate
uncertainty and capture setup       about 0.45 ns
left for wire and skew              about 1.1 ns of the 8.474 ns period
64x64 and 256x32 clock to output    5.2 to 5.3 ns, about 2.5 ns left
SRAM input hold                     0.85 to 1.05 ns on about 3,700 pins
macro clock advance                 about 0.8 ns ahead of its registers
==================================  ========================================

The read register sits at the macro's pins with no logic before it. Each
macro's clock is taken about 0.8 ns ahead of its own registers, which covers
the input hold and widens the read margin, and the mask bits of a byte lane
share one register. Two delay cells on every SRAM input pin would take 7% to
14% of cell area against the 10% hold buffer limit, which is why the clock
advance is used instead.

Every path that crosses the core is registered at least once on the way:
scheduler to banks, POS-PHY transmit to the source buffers, source buffers to
the west pads, and the MBIST broadcast. Input hold at the pads (2 ns against
about 3 ns of clock insertion) needs hold buffers on input paths. All hold
buffers together must stay under 10% of cell area.

16.2 Ports
----------

The port budgets are taken at the pads against the clock pad's edge. An
output budget is the period less the time by which the data must be valid.
Outputs drive 10 pF, and inputs get an input transition at the pad. In func
mode ``rst_n`` is asynchronous and bounded, like every crossing, by a maximum
delay of one ``core_clk`` period. In both test modes the tester holds
``rst_n`` high, since a low ``rst_n`` would hold every flop in reset through
the test bypass, and the constraints take it as a constant. In shift mode
every port is timed against a group clock, never against the 10 ns pad
clock.

The budgets by interface and mode are listed below.

=======================  ===============  =====================  ======================
Ports                    Mode             Input delay min, max   Output delay min, max
=======================  ===============  =====================  ======================
``drop_*``, ``add_*``    func             2.0, 22.0 ns           0.0, 23.44 ns
``tx_*``, ``rx_*``       func             2.0, 26.0 ns           0.0, 27.44 ns
``spi_*``                func             2.0, 45.0 ns           0.0, 50.0 ns
all                      shift, capture   2.0, 20.0 ns           0.0, 10.0 ns
=======================  ===============  =====================  ======================

The telecom outputs must be valid 28 ns after ``line_clk``, which gives
51.44 - 28 = 23.44 ns, and the POS-PHY outputs 24 ns after it, which gives
27.44 ns.

17 Verification
===============

17.1 Reference model
--------------------

The reference model in ``model/vcat_model`` is written in Python 3 with the
standard library only, and is the authority on bit order. It covers GFP
encapsulation and delineation, the frames that the source refuses for their
length, the K4 multiframe and packets, V5 and BIP-2, the line layout,
distribution and reassembly with differential delay, the deskew mapping, and
the LCAS decision order of section 9.4 and read order of section 9.5. Its self
test (``python3 -m model.vcat_model selftest``) checks the known values of
section 11.1, round trips and a loopback model of the chip with fixed and LCAS
groups. It prints ``N passed, N failed`` and exits non-zero on a failure.
``python3 -m model.vcat_model vectors`` writes the test vectors in
``tests/cases``.

The loopback model advances one VC-12 multiframe at a time and delays members
by whole multiframes, so it checks the order and delay rules but not timing
within a multiframe. Its LCAS source makes one sequence change per RS-Ack
round, but it does not hold the fresh-MST rules and the 15-packet timeout of
section 9.4, the single pending command, or the five sink rules of section
9.5. Those are checked by the Murphi model of the control packets and are
cases of the lcas run.

17.2 Testbench runs
-------------------

The self-checking testbench drives ``vcat_chip`` with a far end that loops the
add bus into the drop bus with a per-member delay, a POS-PHY switch model on
both sides and an SPI master. Its runs are listed below. The first six are
the runs of the design description and run on the RTL and on both netlists.
The lcas_source, receive_resets, sink_changes, realign and realign_v5 runs
simulate 314, 110, 114, about 90 and 41 ms. They are the long runs, which ``make scenarios``
runs on the RTL alone, outside CI and outside the coverage and mutant checks.
A long run passes when its last line ahead of the simulator's closing report
is ``BENCH PASS`` and no line reports a failure. ``make signoff`` runs them
beside the sign-off command and fails unless each passes.

==============  ====================================================================
Run             Content
==============  ====================================================================
spi             first access in the first cycle after ``rst_n``, global registers,
                an unanswered address, member and group configuration, the
                registers of groups 4 to 7, a frame sent to address 5, context
                words of members whose sink is disabled while the next members
                are tracked, a frame cut short, an access right after each
                soft reset, and the status of every member after ``rst_n`` and
                after each soft reset
bist            a full BIST pass, then a reset in mid-BIST followed by a full pass
workload        four fixed groups of 16, 16, 15 and 16 members over all 63
                members, each spread over the eight deskew banks, SQ in reverse
                member order, delays spread over 420 bytes with every third
                member trailing by whole multiframes, longest frames on group 0
                and the shortest on group 2, saturating load, one BIP-2 error on
                every member, and one negative and one positive TU-12
                justification in a 2 ms window. It prints ``payload_fill_pct``
                and the time to the first delivered frame, and checks V5, BIP-2,
                one REI on each member and the GFP stream on the add bus, the
                group counts, every receive counter of every group, that no
                transmit frame is aborted or overflows, that a burst runs across
                a frame end, that every group delivers frames, and that a
                selection at address 6 in mid-traffic gives no word
narrow          fixed group 0 of one member beside fixed group 1 of 62 members,
                both at saturating load. It prints ``queue_empty_ends``, the
                receive transfers of group 0 that end on the word that empties
                its queue, which must be above 0, and checks that neither group
                loses a frame, delivers one with ``rx_err`` or overflows its
                queue
lcas            ``rst_n`` at its minimum length from a random start with the switch
                sending, swept over 16 ``core_clk`` offsets of an SPI write and 12
                of a transmit transfer. Then fixed groups 0 and 1 (21 and 20
                members) and groups 2 and 3 fed by the far end's LCAS sources,
                one of which adds a member that arrives 408 bytes (1.5 ms) later
                than the rest while the other removes a member. pFCS, cHEC, tHEC
                and CRC-3 errors on groups 0 and 1 in turn, oversize frames from
                the switch, a group held off for 0.5 ms and a member failing in
                mid-traffic, each checked in every receive counter of every
                group. On the drop side the far end sends group 0 two client
                frames over 1,600 bytes and eight payload areas with a PLI of
                1 to 8, which must reach the switch as the first 1,600 bytes
                with ``rx_err`` and not at all, counted OVERSIZE and DROPPED.
                The chip's own LCAS sources of groups 2 and 3 take add and remove
                commands, answered by a far-end sink with RS-Ack and MST, and the
                deskew start of the fixed groups is timed. Last, a LINE soft
                reset and a CORE soft reset in mid-traffic
rsack           one member of LCAS group 0 put in ADD by command while no member
                reaches the drop bus, so that RS-Ack never toggles. The member
                must send ADD with SQ 0 in every packet, and the group must still
                wait with no timeout alarm once the eighth packet after the add
                has started
lcas_source     19 packets of three of the chip's LCAS groups, answered by a far
                sink. A member of the sequence is reported FAIL after it joined
                (DNU, then NORM on OK) while the payload must go on over the
                member above it, an add is never answered until the RS-Ack
                timeout, and RS-Ack toggles with no change outstanding
receive_resets  six CORE soft resets with both buses in order, one LINE and one
                of both domains, then each kind again after a missing
                ``drop_c1j1``, a stray ``add_c1j1`` and an ``add_spe`` error,
                with ``LINE_ALARMS`` read 300 us after every reset, which must
                be 0. Then fixed group 0 of one member beside group 1 of 62,
                where the switch pauses group 0 for one edge after its seventh
                word and every first word must come within 10 cycles of its
                selection. A CORE reset while group 1 is polled with
                ``rx_prpa`` high and selected at the first edge after
                ``tx_ptpa`` falls, after which ``rx_prpa`` must stay low and no
                word come. Last, a CORE reset after an odd number of selections
                since a LINE reset, after which every selection must get its
                own group's words
sink_changes    three far-end LCAS groups at the chip's sink. In the far packet
                in which SQ 0 of two groups fails its CRC-3, SQ 1 of one group
                goes to DNU (NORM again two packets later) and SQ 1 of the other
                leaves while SQ 2 moves down. A member whose path is 350 bytes
                longer than those of the 48 members of its group sends ADD from
                the packet that reaches the chip after the group's boundary 3.
                Every change must be applied at the next boundary of its group
                while the member with the bad packet keeps its state. RS-Ack
                must toggle exactly once for the add, from the first add
                packet after the boundary that applied it, once for the
                remove, one boundary later because the packet of SQ 0 was lost
                at the boundary that applied it (section 9.5, rule 2), and
                never for DNU, and no frame of the three groups may be lost or
                end with ``rx_err``
realign         fixed groups of 14, 16, 4 and 5 members. One member of group 0
                trails the others by 480 bytes from provisioning on, and 4 ms
                after the group reaches GFP sync it alone must report delay
                fail. The slowest member of group 1 takes a path 899 bytes
                shorter for 3 ms and loses its K4 multiframe. From its new
                alignment to its first packet the other members must report no
                fail while the group delivers frames. Last, a LINE soft reset
                just after a drop frame start, while the add side sends K4
                multiframe bit 7, so that the members lose bytes ahead of a K4
                byte in MFAS frames 0 to 10. No member may then lose its
                multiframe or fail an MFAS check within 20 ms, and groups 1 to
                3 must deliver frames again within 19 ms (the 18.4 ms of
                section 4.2 and the delineation of the first short frames)
realign_v5      fixed groups 0 to 3 of four members each (members 47 to 62) on
                fixed paths of 40 to 400 bytes, eight of them 144 to 171 bytes
                long. A LINE soft reset just after the drop frame start of add
                TU frame 1, in which the add side sends K4 multiframe bit 7.
                These eight members then have a drop V5 in the bytes that the
                drop FIFO discards, and their next V5 is looped back from the
                add V5 that the reset blanked. The far end must see at least
                one such member. No member may then lose its multiframe, fail
                an MFAS check or report loss of V5 within 20 ms, and every
                group must deliver frames again within 19 ms
==============  ====================================================================

Every run holds ``rst_n`` high for 320 ``core_clk`` cycles before its first
reset and checks no output meanwhile, because from a random start a soft reset
pulse can keep a domain in reset for about 160 cycles and the simulator applies
an asynchronous reset only at a falling edge of its net. After that first reset
it judges ``tx_ptpa``, ``rx_prpa`` and ``rx_val`` from the second ``line_clk``
edge, by which every LINE flop has seen its reset in simulation, and at every
later reset at once.

``payload_fill_pct`` is the share of payload bytes of payload-carrying
members on the add bus that belong to GFP client data frames rather than idle
frames, in the measurement window. The window starts after the first
delivered frame of every group (section 11.5). The figure must be at least
99%, and the drop side must deliver every frame of the window intact.

The time scales bound what a run can reach. An STM-1 frame is 125 us (14,750
``core_clk`` cycles), a K4 packet 16 ms, and a full MST report 8 packets. The
traffic runs need a whole K4 packet before traffic flows, and the lcas run
uses SQ values whose MST arrives within a few packets. No run yet sends
undersize frames, resets both soft domains together in traffic, or holds the
sink cases of the Murphi counterexamples (section 17.4). The design review
lists which checks have run and with what result.

17.3 Project checks
-------------------

The project's own checks are listed below.

=================  ==============================================================
Check              Content
=================  ==============================================================
scan shift         simulation of the netlist through all eight chains: load,
                   one capture at 25 MHz, unload, with every bit compared and
                   the group order of each shift edge checked
reset              four-state simulation of RTL, synthesized and placed netlists
                   with ``rst_n`` held 3 ``line_clk`` periods, in which no control
                   output may be unknown after reset
shift groups       scan flops clocked on each shift edge, at most ceil(*N*/4)
floorplan          the placed design against the floorplan and scan targets:
                   utilization of the L, notch, pad sides, macros and halos,
                   supplies, layers, chains and clock gates
shift skew         spread of clock arrival in each shift group after the clock
                   tree, at most 0.6 ns
hold buffers       hold buffer area as a share of standard cell area after the
                   ECO stage, under 10%
IR at shift        static drop of VDD and VSS at 1.25 times the scan-shift power
                   with random fill, fed from the ten core pads, within 2%
=================  ==============================================================

``make signoff`` runs the scan shift and reset checks on the final netlist,
after the ECO stage. Memory BIST on the final netlist is the bist run of the
sign-off command's gate simulation.

17.4 Protocol models
--------------------

LCAS is model-checked in two Murphi models in ``model/murphi``: one of the
control packets between a source and a sink of one group with two members,
and one of the drop slot pipeline with its context SRAM and the concurrent
LCAS and SPI updates. ``make model`` runs them. What they leave out is
recorded with them. The rules that their counterexamples forced are the
fresh-MST and timeout rules of section 9.4, the five sink rules of section
9.5, the context access in c5 as a single masked slice write (section 7.2),
and the command written in the cycle of a boundary (section 9.4). The
control packet model starts from an idle group and adds members by ADD, so it
does not cover a far end whose members are in service before the sink starts.
The lcas run of the testbench covers that start (section 9.5).

18 Open items
=============

The items below are not settled yet.

==========================  ====================================================
Item                        State
==========================  ====================================================
simulation time             The workload needs 39 ms of simulated time,
                            because the first K4 packet is taken after about
                            32 ms (section 8.4), and the lcas and rsack runs
                            about 145 ms each. On the final netlist one start
                            of the lcas run took up to 7,452 s and one of the
                            rsack run up to 6,987 s, under load (so12). In
                            so15 the RTL runs of the bench check took 1,820 s
                            in all, against the 40 s that gate simulation and
                            mutants assume. Gate simulation ended 14,127 s
                            and the mutant check 16,325 s after the sign-off
                            command started, with about 11 jobs on 15 cores.
                            CI of fd405aa took 4,969 s against the aim of 20
                            minutes.
LINE reset at the switch    A LINE reset can give the switch a closing word
                            with no open frame, or none (section 4.2). A
                            reset aligned to ``line_clk`` with bookkeeping of
                            the words in the crossing would remove it.
==========================  ====================================================
