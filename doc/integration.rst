==================================
Corsham-VCAT integration notes
==================================

1 Design
========

Corsham-VCAT is a 63-member VC-12 mapper with virtual concatenation, LCAS and
GFP on one flat die, ``vcat_chip``, in IHP SG13G2. On the board it sits
between an STM-1 framer, which interprets the AU-4 and TU-12 pointers, and an
Ethernet switch. The framer supplies ``line_clk`` at 19.44 MHz with the drop
bus and the add frame timing, the switch runs POS-PHY Level 2 in both
directions on ``line_clk``, and a host reaches the registers over SPI. The
CORE clock of 118 MHz comes from its own oscillator on the ``core_clk`` pad and
is asynchronous to both others. The design carries four groups
(``NUM_GROUPS`` = 4).

The views for the board, the package and the tester are built by
``make handoff`` from the final routed database and are listed in
section 10.
The figures come from run so15, ``make signoff`` on a clean clone of
fd405aa (the RTL of a627b52), which ended in SIGNOFF PASS, from the reports
of each mode on its database (run mr06) and from the hand-off views built on
that database (run ho15), except where a section names another run. Its
layout has a die of 3,400 um, 15,067 scan flops and chains of 1,883 to 1,884
flops, and every hand-off view of ho15 was read back. The routed DEF and both
netlists of so15 are identical to those of the earlier build so14, so a check
that ran on the so14 build holds for this layout too. Run so16, the release
run of release 1.2, rebuilt the same layout byte for byte and ended in
SIGNOFF PASS at the release bars with the figures of so15.

2 Pads and supplies
===================

The chip has 100 pads: 80 signal pads, 5 core VDD, 5 core VSS, 5 I/O VDD and
5 I/O VSS. The core runs at 1.2 V and is timed from 1.08 to 1.32 V. The I/O
supply is 3.3 V, and the pad library is timed from 3.0 to 3.6 V. Every core
supply pad must be bonded, because the static IR figures (section 6) assume
all ten.

Each side has 34 slots, counted from the west end on the north and south
sides and from the south end on the west and east sides. A bond pad is
70 um square, and its centre lies 105 um from the die edge. Along the side,
the centre of slot *s* lies at 320 + *s* *p* + 40 um, where *p* is the pad
pitch (81 um on the 3,400 um die). Slots without a pad hold I/O
fillers. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``.

The bond pad centres are listed below, from the hand-off pad map of ho15, in
die coordinates with the origin at the southwest corner. The pad map of run
fl4 (``doc/pads.csv``) gives the same centres.

======  =====  ================  =========  =========
Side    Slot   Pad               x (um)     y (um)
======  =====  ================  =========  =========
west    1      ``drop_data[0]``  105.0      441.0
west    2      ``drop_data[1]``  105.0      522.0
west    3      ``drop_data[2]``  105.0      603.0
west    4      ``drop_data[3]``  105.0      684.0
west    5      ``drop_data[4]``  105.0      765.0
west    6      ``drop_data[5]``  105.0      846.0
west    7      ``drop_data[6]``  105.0      927.0
west    8      ``drop_data[7]``  105.0      1008.0
west    9      ``drop_spe``      105.0      1089.0
west    10     core VDD          105.0      1170.0
west    12     core VSS          105.0      1332.0
west    13     ``drop_v5``       105.0      1413.0
west    14     ``drop_c1j1``     105.0      1494.0
west    15     I/O VDD           105.0      1575.0
west    17     I/O VSS           105.0      1737.0
west    18     ``add_spe``       105.0      1818.0
west    19     ``add_c1j1``      105.0      1899.0
west    20     ``add_v5``        105.0      1980.0
west    21     ``add_data[0]``   105.0      2061.0
west    22     ``add_data[1]``   105.0      2142.0
west    23     ``add_data[2]``   105.0      2223.0
west    24     ``add_data[3]``   105.0      2304.0
west    25     ``add_data[4]``   105.0      2385.0
west    26     ``add_data[5]``   105.0      2466.0
west    27     core VDD          105.0      2547.0
west    29     core VSS          105.0      2709.0
west    30     ``add_data[6]``   105.0      2790.0
west    31     ``add_data[7]``   105.0      2871.0
north   5      ``spi_clk``       765.0      3295.0
north   6      ``spi_cs_n``      846.0      3295.0
north   7      ``spi_mosi``      927.0      3295.0
north   8      ``spi_miso``      1008.0     3295.0
north   10     ``rst_n``         1170.0     3295.0
north   11     ``test_mode``     1251.0     3295.0
north   12     ``core_clk``      1332.0     3295.0
north   14     core VDD          1494.0     3295.0
north   16     core VSS          1656.0     3295.0
north   21     ``line_clk``      2061.0     3295.0
north   26     I/O VDD           2466.0     3295.0
north   29     I/O VSS           2709.0     3295.0
east    0      ``tx_enb_n``      3295.0     360.0
east    1      ``tx_sop``        3295.0     441.0
east    2      ``tx_eop``        3295.0     522.0
east    3      ``tx_mod``        3295.0     603.0
east    4      ``tx_data[0]``    3295.0     684.0
east    5      ``tx_data[1]``    3295.0     765.0
east    6      ``tx_data[2]``    3295.0     846.0
east    7      ``tx_data[3]``    3295.0     927.0
east    8      ``tx_data[4]``    3295.0     1008.0
east    9      ``tx_data[5]``    3295.0     1089.0
east    10     core VDD          3295.0     1170.0
east    12     core VSS          3295.0     1332.0
east    13     ``tx_data[6]``    3295.0     1413.0
east    14     ``tx_data[7]``    3295.0     1494.0
east    15     ``tx_data[8]``    3295.0     1575.0
east    16     ``tx_data[9]``    3295.0     1656.0
east    17     ``tx_data[10]``   3295.0     1737.0
east    18     ``tx_data[11]``   3295.0     1818.0
east    19     ``tx_data[12]``   3295.0     1899.0
east    20     ``tx_data[13]``   3295.0     1980.0
east    21     ``tx_data[14]``   3295.0     2061.0
east    22     ``tx_data[15]``   3295.0     2142.0
east    23     I/O VDD           3295.0     2223.0
east    25     I/O VSS           3295.0     2385.0
east    28     I/O VDD           3295.0     2628.0
east    31     I/O VSS           3295.0     2871.0
south   0      ``rx_enb_n``      360.0      105.0
south   1      ``rx_adr[0]``     441.0      105.0
south   2      ``rx_adr[1]``     522.0      105.0
south   3      ``rx_adr[2]``     603.0      105.0
south   4      I/O VDD           684.0      105.0
south   5      ``rx_data[0]``    765.0      105.0
south   6      ``rx_data[1]``    846.0      105.0
south   7      ``rx_data[2]``    927.0      105.0
south   8      ``rx_data[3]``    1008.0     105.0
south   9      ``rx_data[4]``    1089.0     105.0
south   10     ``rx_data[5]``    1170.0     105.0
south   11     ``rx_data[6]``    1251.0     105.0
south   12     ``rx_data[7]``    1332.0     105.0
south   13     ``rx_data[8]``    1413.0     105.0
south   14     ``rx_data[9]``    1494.0     105.0
south   15     ``rx_data[10]``   1575.0     105.0
south   16     core VDD          1656.0     105.0
south   17     ``rx_data[11]``   1737.0     105.0
south   18     core VSS          1818.0     105.0
south   19     ``rx_data[12]``   1899.0     105.0
south   20     ``rx_data[13]``   1980.0     105.0
south   21     ``rx_data[14]``   2061.0     105.0
south   22     ``rx_data[15]``   2142.0     105.0
south   23     I/O VSS           2223.0     105.0
south   24     ``rx_mod``        2304.0     105.0
south   25     ``rx_sop``        2385.0     105.0
south   26     ``rx_eop``        2466.0     105.0
south   27     ``rx_err``        2547.0     105.0
south   28     ``rx_val``        2628.0     105.0
south   29     ``rx_prpa``       2709.0     105.0
south   30     ``tx_adr[0]``     2790.0     105.0
south   31     ``tx_adr[1]``     2871.0     105.0
south   32     ``tx_adr[2]``     2952.0     105.0
south   33     ``tx_ptpa``       3033.0     105.0
======  =====  ================  =========  =========

3 Power-up and reset
====================

Both supplies must be within their ranges before ``rst_n`` is released. The
specification states no order between them. At power-up ``test_mode`` is held
low, ``spi_cs_n`` high and ``spi_clk`` idle, and ``rst_n`` is held low while
``core_clk`` and ``line_clk`` run. ``rst_n`` is asynchronous: it is asserted
at once and released through a synchronizer in each domain, so it needs no
timing against either clock. After its release the chip is unprovisioned
(every member sends signal label 000 and no group carries traffic), and the
first SPI frame is executed normally.

The minimum length of each reset is listed below (specification, section 4.1).

=================  ==========================================  ======================================
Reset              Minimum length                              Clears
=================  ==========================================  ======================================
``rst_n``          3 ``line_clk`` periods (155 ns), with       every flop with a reset, in all
                   ``core_clk`` and ``line_clk`` running       domains, and every crossing FIFO
CORE soft reset    64 ``core_clk`` cycles (542 ns), generated  every CORE flop with a reset, except
                   by the chip                                 the soft reset generator and the SPI
                                                               handshake partner
LINE soft reset    64 ``core_clk`` cycles (542 ns, 10.5        every LINE flop with a reset
                   ``line_clk`` periods), generated
SPI frame reset    ``spi_cs_n`` high for one ``spi_clk``       SPI shift register, bit counter and
                   period (100 ns)                             read buffer
=================  ==========================================  ======================================

``spi_cs_n`` must be high and ``spi_clk`` idle when ``rst_n`` rises. The CORE
and LINE soft resets are started by bits 0 and 1 of ``SOFT_RESET`` (0x0002).
A CORE reset returns every register to its reset value, so the chip must be
provisioned again, and an SPI access that overlaps it is lost. A LINE reset
keeps the configuration. During either one ``tx_ptpa`` and ``rx_prpa`` stay
low, and ``tx_ptpa`` rises again no earlier than two ``line_clk`` edges after
both domains are out of reset. A group can deliver nothing for up to 18.4 ms
after a reset of the drop FIFO (a 0.93 ms pause, one 16 ms packet and 1.5 ms
of differential delay), and an LCAS group for about 50 ms (specification,
section 4.2). SRAM contents are undefined after any reset.

A typical bring-up after ``rst_n`` is released takes the steps below.

1. Read ``CHIP_ID`` (0x0000), which returns 0x5643.
2. Run memory BIST (section 7) before any member is provisioned.
3. Provision the members of each group, then enable the group (interface
   description, section 4.7). A fixed group enabled before its members are
   written can start them one packet apart (specification, section 9.2).
4. Wait for the members to align. The first K4 packet of a member arrives
   16 to 31.5 ms after its first K4 byte (specification, section 8.4). A
   group is read from the packet start that follows the first packet of its
   last member, 16 to 32 ms after provisioning. Its first frame follows once
   the GFP sink has found two core headers (specification, section 11.5).
   Unless a false header is found, that takes at most two longest frames of
   the group's stream, which is about 12 ms in a group of one member.
5. Let the switch start polling ``tx_ptpa`` and ``rx_prpa``.

4 Board timing
==============

All times are at the pads, against the rising edge of the clock named, with
every output loaded by 10 pF and every input driven with a 1 ns edge. The
budgets of each interface are listed below (specification, section 16.2),
with the margin that the mode reports on the so15 database (run mr06) give
at the worst corner. An input margin is how much later than its budget an
input may become valid (setup) or how much earlier than 2 ns after the edge
it may change (hold). An output margin is how much earlier than its budget
it becomes valid (setup) and how long after the edge it holds beyond 0 ns
(hold).

=========================================  ========  =============  ===========  ==================
Ports                                      Clock     Inputs valid   Outputs      Margin in mr06,
                                                     after the      valid after  setup, hold (ns)
                                                     edge           the edge
=========================================  ========  =============  ===========  ==================
``drop_*``, ``add_spe``, ``add_c1j1``      line_clk  22 ns                       25.213, 2.074
``add_data[7:0]``, ``add_v5``              line_clk                 28 ns        18.416, 2.437
``tx_*`` inputs, ``rx_enb_n``,             line_clk  26 ns                       17.698, 1.908
``rx_adr[2:0]``
``tx_ptpa``, ``rx_*`` outputs              line_clk                 24 ns        13.248, 2.429
``spi_cs_n``, ``spi_mosi``                 spi_clk   45 ns                       49.103, 1.722
``spi_miso``                               spi_clk                  50 ns        39.916, 2.175
=========================================  ========  =============  ===========  ==================

Every input must stay valid until 2 ns after the edge. ``rst_n`` is
asynchronous and ``test_mode`` must be static within a mode. The add bus
follows ``add_c1j1`` by a fixed count of cycles, and the POS-PHY handshakes
are described in the interface description (section 2).

5 Power
=======

The power of each mode is listed below as far as it has been analysed, at
the typical corner of the sign-off (1.2 V, 25 C). The pads draw their own
current from the I/O supply buses, and their power is given apart.

=======  ============================================  =====================  ======
Mode     Activity                                      Core power             Run
=======  ============================================  =====================  ======
func     the testbench's workload, all 63 members at   97.63 mW,              mr06
         saturating load                               averaged over its
                                                       measurement window
shift    random fill, each scan flop toggling with     39.75 mW               so15
         probability one half on its group's edge,
         25 MHz in each group
capture  not analysed                                  none                   none
=======  ============================================  =====================  ======

The sign-off power check of so15 puts the whole chip at 108.71 mW in the
workload, of which the pad cells draw 11.08 mW. Its activity comes from the
workload simulated on the final netlist, counted from 35.6 to 37.6 ms of the
run's 39.0 ms, and every one of the 319,736 pins was annotated. The
simulation has no cell delays, so glitch power is left out. The share of the
clock network has been derived only for the layout of release 1.1, where it
was 39.70 mW of 96.15 mW in the core (so12), and was not derived again for
so15.

6 Static IR drop
================

Static IR drop must stay within 2% of the supply on each rail at 1.25 times
the scan-shift power and at 1.25 times the workload power, fed from the ten
core supply pads alone. The worst drop of each rail is listed below with the
run that measured it. The sign-off command measures it at the workload's own
power, against 2% / 1.25 = 1.6%, and ``make mode-reports`` at 1.25 times the
scan-shift and the workload power, against 2%, with its own model of the pads
as sources. The project's own check measures the scan-shift case with the
same model, and its figures in so15 are given.
The mode reports also draw a drop map of each rail (``ir/shift_VDD.png`` and
the like).

===============================  =====  ==================  ========================  ======
Case                             Rail   Worst drop          Worst pin at (um)         Run
===============================  =====  ==================  ========================  ======
1.25 x shift (39.75 mW)          VDD    13.41 mV (1.12%)    798.7, 2068.2             so15
1.25 x shift (39.75 mW)          VSS    9.86 mV (0.82%)     903.3, 2056.6             so15
1.25 x workload (97.63 mW)       VDD    10.53 mV (0.88%)    2047.1, 2166.3            mr06
1.25 x workload (97.63 mW)       VSS    11.22 mV (0.94%)    2465.6, 1481.4            mr06
workload, sign-off (97.63 mW)    VDD    5.24 mV (0.44%)     1589.04, 1259.25          so15
workload, sign-off (97.63 mW)    VSS    4.98 mV (0.41%)     1183.92, 1662.81          so15
===============================  =====  ==================  ========================  ======

7 Memory BIST
=============

Memory BIST tests all 14 macros at once with a March C- run, first on a solid
and then on a column-striped background, in 10,240 ``core_clk`` cycles (about
87 us, specification, section 13). It runs in func mode and takes every
macro, so it is run before the chip is provisioned or after a CORE reset,
and traffic during BIST is lost. The host writes 1 to ``BIST_CONTROL``, polls
``BIST_STATUS`` until done is set, and then reads fail and ``BIST_FAIL_MAP``.
A start while BIST runs is ignored. A reset during BIST stops it, and the
next start runs from the first step. SRAM contents are undefined after BIST.

The result registers are listed below (interface description, section 4.3).

=======  =================  =====  ======  ==============================================
Address  Name               Bits   Access  Function
=======  =================  =====  ======  ==============================================
0x0040   ``BIST_CONTROL``   0      WO      1 starts a run
0x0041   ``BIST_STATUS``    0      RO      running
0x0041   ``BIST_STATUS``    1      RO      done, set at the end of a run, cleared by a
                                           start
0x0041   ``BIST_STATUS``    2      RO      fail, at least one macro failed in the last run
0x0042   ``BIST_FAIL_MAP``  13:0   RO      one bit per macro: 0 to 7 deskew banks 0 to 7,
                                           8 to 11 source buffers 0 to 3, 12 context SRAM,
                                           13 sink FIFO
=======  =================  =====  ======  ==============================================

8 Scan
======

8.1 Set-up
----------

Scan runs with ``test_mode`` high, which takes every flop onto the
``core_clk`` pad, bypasses the reset synchronizers and forces the SRAM
enables off. ``rst_n`` must be held high from the first shift to the last
unload, because through the bypass a low ``rst_n`` holds every flop in reset.
Scan enable is taken from the ``spi_mosi`` pad, high in shift and low in
capture. The scan pins share functional pads as listed below.

=================  ===================  ================================
Scan signal        Pad                  Use
=================  ===================  ================================
scan clock         ``core_clk``         100 MHz in shift, 25 MHz in capture
scan enable        ``spi_mosi``         high in shift
``scan_in[7:0]``   ``tx_data[7:0]``     chain *i* on bit *i*
``scan_out[7:0]``  ``rx_data[7:0]``     chain *i* on bit *i*
=================  ===================  ================================

8.2 Shift
---------

The eight chains form four shift groups, chains 2g and 2g+1 in group *g*. In
shift the tester runs the ``core_clk`` pad at 100 MHz, and a phase counter
lets one group shift on each pad edge, in the order 0, 1, 2, 3. The counter is
held at zero while scan enable is low, so the first pad edge after scan
enable rises clocks group 0. Each group therefore shifts at 25 MHz, on its own
edge 10 *g* ns after the pad edge that starts a shift cycle, and no edge
clocks more than a quarter of the scan flops. A chain of length *L* is loaded
in *L* shift cycles, or 4 *L* pad cycles.

Each scan input and output is timed against its own group's edge, with the
budgets of the test modes (specification, section 16.2). A scan input may
change from 2 ns after its group's edge and must be valid 20 ns after it, so
the tester applies the pair of group *g* in that window of its own group. A
scan output is valid from 30 ns after its group's edge until that group's
next edge, so ``rx_data[2g]`` and ``rx_data[2g+1]`` are strobed in the last
10 ns before group *g* shifts again. The mode reports on the so15 database
(mr06) leave at least 15.582 ns of setup and 2.104 ns of hold margin on the
scan inputs, and 17.558 ns and 2.571 ns on the scan outputs, over all
corners.

Every other input and output is timed against group 0, which also clocks the
LINE and SPI flops in the test modes. A functional input, ``line_clk``,
``spi_clk`` and ``tx_data[15:8]`` included, may change from 2 ns to 20 ns
after group 0's edge, and a functional output is valid from 30 ns after that
edge until the next one. With scan enable high every scan flop takes its scan
data, so the values on the functional inputs do not matter in shift.

The windows in one shift cycle are listed below, counted from the edge of
group 0.

============================================  ===========  =====================
Pads                                          Action       After group 0's edge
============================================  ===========  =====================
``tx_data[2g]``, ``tx_data[2g+1]``            change       10 *g* + 2 to
                                                           10 *g* + 20 ns
``rx_data[2g]``, ``rx_data[2g+1]``            strobe       10 *g* + 30 to
                                                           10 *g* + 40 ns
other inputs                                  change       2 to 20 ns
other outputs                                 strobe       30 to 40 ns
============================================  ===========  =====================

The windows of the later groups run into the next cycle, which begins with
group 0's next edge at 40 ns.

8.3 Capture
-----------

For capture, scan enable is lowered, every group gate opens and the pad runs
at 25 MHz. Inputs are timed with 20 ns and 2 ns and outputs with 10 ns
against the pad edge. The registers that take SRAM read data capture an
unknown value, because the macros are disabled, and must be masked at
unload. The scan shift simulation of so15 on its final netlist captured an
unknown value in 1,716 flops, which patterns must mask. Its log gives that
count alone, not how many of the flops take SRAM read data.

Scan enable and ``rst_n`` are constants in the constraints of both test
modes, so no timing check covers a change of either. The phase counter and
the group gates see every pad edge, so the tester changes scan enable only in
a pause of the pad, 2 to 20 ns after the last pad edge and at least 20 ns
before the next one, which are the budgets of every other input. The steps
between shift and capture are listed below.

=====================================  ======================================
Step                                   Time
=====================================  ======================================
last shift edge, group 3               0 ns
scan enable falls                      2 to 20 ns
capture edge, every group              40 ns
scan enable rises, new inputs          42 to 60 ns
first shift edge, group 0              80 ns
=====================================  ======================================

A capture edge clocks every group, so after it every input has the window of
2 to 20 ns after that edge. The first shift edge after scan enable rises
always clocks group 0.

The scan shift simulation follows sections 8.2 and 8.3. Every input changes at
a random time inside its window, the functional inputs with random values,
and each scan output is strobed 4 ns before its group's next edge. The
netlist runs without delays and would accept a change at the wrong time, so
a monitor in the testbench holds every input change at the pads to the window
of its own group's latest edge and fails the run on any change outside it.

8.4 Chains and pattern format
-----------------------------

The chains of so15 are listed below. The scan shift simulation of so15 on
its final netlist loaded, captured once and unloaded every chain with no bit
in error, 45,216 scan-out bits in all (the check ``check-scan``).

=====  =====  ==============  ==============  ======
Chain  Group  Scan-in         Scan-out        Length
=====  =====  ==============  ==============  ======
0      0      ``tx_data[0]``  ``rx_data[0]``  1,884
1      0      ``tx_data[1]``  ``rx_data[1]``  1,883
2      1      ``tx_data[2]``  ``rx_data[2]``  1,884
3      1      ``tx_data[3]``  ``rx_data[3]``  1,883
4      2      ``tx_data[4]``  ``rx_data[4]``  1,884
5      2      ``tx_data[5]``  ``rx_data[5]``  1,883
6      3      ``tx_data[6]``  ``rx_data[6]``  1,883
7      3      ``tx_data[7]``  ``rx_data[7]``  1,883
=====  =====  ==============  ==============  ======

The 15,067 scan flops give 3,767 to each of groups 0 to 2 and 3,766 to group
3, and a load takes 1,884 shift cycles (75.4 us). The scan description of the
hand-off gives each chain's group, pads, length and flops in order from
scan-in to scan-out, as a plain table (``vcat_chip_scan.txt``) and as a DEF
``SCANCHAINS`` section (``vcat_chip_scan.def``), with one partition per shift
group. Scan data enters each flop at SCD and leaves at Q, and no scan path
inverts. A pattern gives, for each chain, the bits to load in scan order: the
first bit shifted in ends in the flop next to scan-out, and the first bit
unloaded is the state of that flop. No pattern generator has been run on this
design. The simulation loads and checks random data only.

9 Notch
=======

The core is an L, and its northeast third is kept empty for the jitter
attenuator of the next revision, which will sit beside the ``line_clk`` pad.
In so15 the core spans (363.84, 362.88) to (3036.48, 3035.34) um, and the
notch runs from (2145.60, 2143.26) um to the core's northeast corner, 890.88
by 892.08 um. The area from the notch corner to 1 um short of the pad ring
(3079 um on each axis) holds no cell, row, signal wire or grid. Every metal
layer carries an obstruction there in the layout database, and the floorplan
check of run ci14, on the so14 build of the same layout, found no object in
it. The density fill of the GDS covers the notch too (346,869 fill tiles and
no drawn shape, by the GDS read-back of ho15), and the next revision will redraw it there.

The pads that face the notch wholly are the north and east slots 23 to 33,
and slot 22 faces its edge. The north side holds there one I/O VDD pad (slot
26) and one I/O VSS pad (slot 29), the east side I/O VDD in slots 23 and 28
and I/O VSS in slots 25 and 31, and both sides fillers in the other slots.
East slot 22 holds ``tx_data[15]``, whose centre lies 1.3 um south of the
notch edge. ``line_clk`` is in north slot 21, the signal pad nearest the
notch, with its bond pad centre at x = 2061.0 um.

10 Hand-off views
=================

``make handoff`` builds the views below into ``build/handoff`` from the ECO
stage's database and the GDS stage's output, the same layout that
``make signoff`` judges. The parasitics are the sign-off command's own
extraction of that layout at each corner, taken by
``signoff run --only parasitics``. Each view is read back once by a tool that
uses it, and a view that cannot be read fails the target. ``MANIFEST`` lists
every file with its SHA-256 checksum, the commit it was built from (and any
file that differed from it) and the read-back results.

===========================  ====================================  ====================================
File                         Content                               Read back by
===========================  ====================================  ====================================
``gds/vcat_chip.gds``        sealed and filled layout              KLayout: one top cell of the
                                                                   abstract's size, seal ring, fill on
                                                                   every layer, nothing drawn in the
                                                                   notch
``lef/vcat_chip.lef``        abstract, pins on the bond pads       OpenROAD, with each timing model
                             (TopMetal2)
``liberty/vcat_chip_*.lib``  func mode timing model at             OpenROAD: pins equal to the LEF's,
                             slow_1p08V_125C, typ_1p20V_25C and    a board top linked and timed
                             fast_1p32V_m40C, each written alone,  through the model
                             from constraints without a driving
                             cell
``netlist/vcat_chip.v``      final netlist                         OpenROAD: read_verilog and link
                                                                   against the kit, every scan flop of
                                                                   the description found
``spef/vcat_chip_*.spef``    parasitics at each of the three       OpenROAD: read_spef with timing,
                             corners                               every driver with a load annotated
                                                                   but the 80 nets from the ports to
                                                                   the pad cells
``sdc/vcat_*.sdc``           func, shift and capture constraints   OpenROAD: each mode alone on the
                             as sign-off times them, resolved on   final netlist, with no message but
                             the netlist                           the one below
``scan/vcat_chip_scan.txt``  scan description, plain table         the scan simulation's chain reader
``scan/vcat_chip_scan.def``  scan description, DEF                 OpenROAD's DEF reader, against the
                                                                   table
``pads.csv``                 pad map with pad and bond pad         joined with the planned slots
                             centres
===========================  ====================================  ====================================

The nets from the signal ports to the pad cells join the bond pads by
abutment and carry no wire, so the SPEF has no parasitics for them. A
driver whose net has no load has none either, and the read-back lists it
apart (section 11). The shift constraints set a false path from the scan
inputs to every pin named D, which also takes the D inputs of gates such as
``sg13g2_or4_1``. The reader reports each of those as no endpoint (STA-1551)
and leaves it out, and the read-back accepts that message alone. The timing
models hold the functional mode alone.

11 Open items
=============

The items below are open.

=================================  =================================================================
Item                               State
=================================  =================================================================
capture power                      not analysed
scan patterns                      no pattern generator has run; the scan simulation checks load,
                                   one capture and unload with random data
Liberty revisions                  the timing models, the hand-off read-back and the mode reports
                                   use the kit's standard cell Liberty (revision 0.1.4), the
                                   sign-off command the platform's copy (0.1.3). On the so15
                                   layout the kit's files (mode reports of mr06) read the worst
                                   setup 0.097 ns and the worst hold 0.014 ns lower than so15
                                   (1.011 against 1.108 ns, 0.139 against 0.153 ns)
cells without a load               the read-back of the SPEF lists drivers whose nets have no
                                   load and no parasitics apart since 1088607. In ho15 it lists
                                   one (``rebuffer6617``, left by timing repair) at each of the
                                   three corners
=================================  =================================================================
