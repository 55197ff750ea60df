==================================
Corsham-VCAT integration notes
==================================

1 Board connections
===================

Corsham-VCAT sits between an STM-1 framer and an Ethernet switch. The framer
supplies ``line_clk`` at 19.44 MHz, the drop bus and the add frame timing
(``add_c1j1``, ``add_spe``), and takes ``add_data`` and ``add_v5``. It must
interpret the AU-4 and TU-12 pointers and deliver the VC-4 with AU-4 pointer
522, so that J1 is at row 0, column 9. The switch runs POS-PHY Level 2 in both
directions on ``line_clk``, and a host reaches the registers over SPI. The
CORE clock of 118 MHz comes from its own oscillator and is asynchronous to
both others.

The chip is fed from five core VDD and VSS pairs and ten I/O supply pads.
Every core supply pad must be connected, because the static IR drop budget
assumes all ten.

2 Board timing
==============

All times are at the pads, against the rising edge of the clock named. The
board budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - Ports
     - Clock
     - Inputs valid
     - Outputs valid
   * - ``drop_*``, ``add_spe``, ``add_c1j1``, ``add_data``, ``add_v5``
     - ``line_clk``
     - from 22 ns after the edge until 2 ns after the next edge
     - 28 ns after the edge, into 10 pF
   * - ``tx_*``, ``rx_*``
     - ``line_clk``
     - from 26 ns after the edge until 2 ns after the next edge
     - 24 ns after the edge, into 10 pF
   * - ``spi_*``
     - ``spi_clk``
     - from 45 ns after the edge until 2 ns after the next edge
     - 50 ns after the edge, into 10 pF

``rst_n`` is asynchronous. ``test_mode`` must be static in each mode.

3 Reset sequence
================

At power-up, ``rst_n`` is held low while ``core_clk`` and ``line_clk`` run,
for at least three ``line_clk`` periods (155 ns). ``spi_cs_n`` is held high
and ``spi_clk`` idle while ``rst_n`` rises. The first SPI frame after that is
executed normally, and the chip is unprovisioned: every member sends signal
label 000, and no group carries traffic.

The CORE and LINE domains can each be reset alone through ``SOFT_RESET``, for
64 ``core_clk`` cycles. A CORE reset returns every register to its reset
value, so the chip must be provisioned again afterwards, and an SPI access
that overlaps it is lost. A LINE reset keeps the configuration. In both cases
the POS-PHY ports stay blocked until the crossing FIFOs are out of reset, and
``tx_ptpa`` stays low until two ``line_clk`` edges after both domains are out
of reset. A transmit frame cut by the reset is discarded, so the switch starts
the group again with a new frame. A receive frame that the switch had begun is
closed at the group's next selection by one word with ``rx_eop`` and
``rx_err``, and traffic resumes at frame boundaries. After a LINE reset the
members of a group are read again only from the first K4 packet start after
they write again (specification, section 10.4), so a group can deliver nothing
for up to about 17 ms (0.93 ms without writes and one 16 ms packet).

4 Bring-up
==========

A typical bring-up takes the steps below. The registers are described in the
interface description (section 4).

1. Release ``rst_n`` with the clocks running and read ``CHIP_ID`` (0x5643).
2. Run memory BIST (section 6) before any member is provisioned.
3. Provision the groups 0 to 3 in ``GROUP_CONFIG`` (enable, LCAS mode, GID)
   and the members in ``MEMBER_CONFIG`` (group, SQ for fixed groups, source
   and sink enable). A member write that names group 4 to 7 is ignored.
4. Wait for every member to align. The first K4 packet of a member arrives
   within 31.5 ms of its first K4 byte, and its receive alarms clear.
5. Let the switch start polling ``tx_ptpa`` and ``rx_prpa``.
6. For LCAS groups, write add commands to ``MEMBER_COMMAND``, one at a time
   per group. A member joins once the far end has reported its MST as OK,
   which takes up to 8 packets (128 ms) after the far end has aligned.

A fixed group carries traffic as soon as all its members have aligned. The
first client frame of a group after its sink reaches SYNC may be delivered
with ``rx_err``. The switch must keep each transmit burst to 32 words, and
select a group only on a ``tx_ptpa`` sample taken after its previous
selection of that group. On the receive side it selects a group only after
seeing ``rx_prpa`` high, takes words only while ``rx_val`` is high, and keeps
``rx_enb_n`` low until the transfer ends after 16 words or at ``rx_eop``. The
first word comes up to about 10 ``line_clk`` cycles after the selection.
Frames under 64 or over 1,600 bytes are dropped and counted. The POS-PHY
addresses 4 to 7 have no group. ``tx_ptpa`` and ``rx_prpa`` stay low there,
so a switch that keeps the polling rules never selects them.

The context SRAM (0x1000 to 0x10FF) is for diagnosis. A member's context word
is written only while the member's sink is disabled.

5 Scan
======

Scan runs with ``test_mode`` high. The reset synchronizers are bypassed, so
``rst_n`` acts directly on every flop, and the SRAM enables are forced off.
Each bypass is a kit mux cell (``u_bypass`` in every reset synchronizer)
rather than logic, because synthesis would merge a mux written as logic into
the reset tree. ``rst_n`` would then stay on the paths to the flops in
functional mode, where case analysis on ``test_mode`` could no longer block
it for timing and crossing analysis. The tester must hold ``rst_n`` high from
the first shift to the last unload, and the test mode constraints take it as
a constant.
The scan pins share functional pads as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Signal
     - Pad
     - Use
   * - scan clock
     - ``core_clk``
     - 100 MHz in shift, 25 MHz in capture
   * - ``scan_en``
     - ``spi_mosi``
     - high in shift
   * - ``scan_in[7:0]``
     - ``tx_data[7:0]``
     - chain *i* on bit *i*
   * - ``scan_out[7:0]``
     - ``rx_data[7:0]``
     - chain *i* on bit *i*

The eight chains form four shift groups, chains 2g and 2g+1 in group *g*. In
shift the tester runs the ``core_clk`` pad at 100 MHz, and one group shifts on
each pad edge in the order 0, 1, 2, 3, starting with group 0 on the first edge
after ``scan_en`` rises. Each chain therefore shifts at 25 MHz, and a chain of
length *L* is loaded in 4 *L* pad cycles. Each scan input is applied, and each
scan output strobed, against its own group's edge, which is 10 g ns after the
pad edge that starts a shift cycle. In capture ``scan_en`` is low, the pad
runs at 25 MHz and all groups are clocked together.

The SRAMs are disabled in both test modes, so the flops that register SRAM
read data capture an unknown value. The pattern generator must mask them at
unload. The scan shift simulation of the placed netlist counted 1,716 of them.

6 Memory BIST
=============

Memory BIST tests all 14 macros with a March C- run in func mode, on a solid
and then a column-striped background, in 10,240 ``core_clk`` cycles (about
87 us). Writing 1 to ``BIST_CONTROL`` starts it, and ``BIST_STATUS`` shows
running, done and fail. ``BIST_FAIL_MAP`` gives one bit per macro: 0 to 7 the
deskew banks, 8 to 11 the source buffers, 12 the context SRAM and 13 the sink
FIFO. BIST takes every macro, so traffic during BIST is lost, and a reset
during BIST stops it. The next start runs from the first step. SRAM contents
are undefined after BIST, so the chip is provisioned after it.
