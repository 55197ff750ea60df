=====================================================================
tb03: loss of V5 across a LINE reset, random starts and the long runs
=====================================================================

Run tb03 is the set of testbench runs made for the second cause of review row
D35, for the random start of row D40 and for the move of the long runs out
of the sign-off configuration. The
bench was built with the sign-off command's Verilator options from the
project's sources, and each run was made alone.

Cause and mend
==============

A LINE reset empties the drop FIFO. A member whose V5 was among the discarded
bytes reached its expected V5 position without one, which the drop side
bridged and counted as missed. Where the add bus is looped back to the drop
bus, the same reset also blanked the add V5 that comes back as the member's
next drop V5, so the next expected position had none either and the member
lost its alignment by loss of V5. In a627b52 an expected V5 counts as missing
only once the settling count of 16,384 drop bytes has run
(``vcat_k4_drop``, ``locked`` and ``missed``), and specification section 8.4
states the rule.

The run realign from seed 7, which found it, passed only now and then, so a
run of its own was written from the specification. realign_v5 places eight
members on paths of 144 to 171 bytes and times the LINE reset just after the
drop frame start of add TU frame 1. It checks from the far end's own drop bus
that at least one member lost both V5s, then that no member loses its
multiframe, fails an MFAS check or reports loss of V5 within 20 ms, and that
every group delivers again within 19 ms.

On the RTL of 5ff0b84 it printed, among 20 errors::

  member 51: K4 multiframe lost 2.06 ms after the LINE reset   (members 51 to 58)
  group 0 delivered no frame 20.0 ms after the LINE reset       (groups 0 to 3)
  member 51: loss of V5 seen after the LINE reset (alarms 0003), none expected

On the RTL of a627b52 every group delivered again 13.3 to 13.7 ms after the
reset.

=================================  ===================  ================
Run                                RTL of 5ff0b84       RTL of a627b52
=================================  ===================  ================
realign_v5 (41 ms)                 BENCH FAIL           BENCH PASS
realign, default start             BENCH PASS           BENCH PASS
realign, ``+verilator+seed+7``     BENCH FAIL (tb02)    BENCH PASS
spi, bist, workload, narrow        BENCH PASS           BENCH PASS
lcas, rsack                        BENCH PASS           BENCH PASS
receive_resets, sink_changes       BENCH PASS           BENCH PASS
=================================  ===================  ================

The column of 5ff0b84 gives the sign-off runs of so13 for the design's runs
and tb02 for the long runs. The column of a627b52 was run on the testbench of
5ff0b84, except realign_v5 and realign from the default start, which ran on
the testbench of 6813464.

Random starts (D40)
===================

From seed 11 with random reset values (``+verilator+rand+reset+2``) the
realign run failed on the RTL of 97d672e, 4f6720c and a627b52. Probes in a copy of the RTL
showed the sequence::

  0 ns       u_core_sync.second_q starts at 0, so core_rst_n starts low
  1 ns       rst_n falls; core_rst_n has no falling edge
  165 ns     CORE released; source reader byte pointers 4312, 7310, 2481, 6249
  16.2466 ms group 0's reader starts a frame at byte 4312 from an unwritten word
  16.5246 ms add group 1: cHEC error in sync
  17.872 ms  rx group 2: word outside a frame

The two-state simulator runs an asynchronous reset branch only at an edge of
the reset net or of the clock. Flops clocked through a clock gate that stays
closed during reset (GFP source reader context and writer, member window,
source and sink counters, GFP sink group state, deskew entries) therefore kept
their random values. Silicon clears them by the level of the reset, so the
design has no fault. A trial in which both flops of every reset synchronizer
started at 1 passed, which confirmed the cause. The testbench now holds
``rst_n`` high for 320 ``core_clk`` cycles before the power-up reset, twice
the longest time in which a soft reset pulse, a register access left in
flight and the reset synchronizers can all release from any start, so that
every reset net falls (84d6461). The add-side checks are held over that
time.

==============================================  ==================  ==================
Run, with ``+verilator+rand+reset+2``           Testbench 11e9a62   Testbench 84d6461
==============================================  ==================  ==================
realign, seed 11                                FAIL (15,204)       PASS
spi, seeds 1, 2, 4, 5, 11                       FAIL (58 to 66)     PASS
spi, seed 13                                    PASS                PASS
workload, seed 1                                FAIL (27,886)       PASS
narrow, seed 1                                  FAIL (16)           PASS
lcas, seed 13                                   PASS                PASS
bist, seed 11                                   PASS                PASS
==============================================  ==================  ==================

The figures in brackets are error counts. The six runs of the design
description and realign_v5 also pass from the default start on the testbench
of 84d6461. The sign-off command's gate simulation, which starts netlists
from three random states, ran on the earlier testbench in so14.

Long runs
=========

With the four long runs in the sign-off configuration as an extra bench,
the mutant check of every landing ran each of them once without a mutant,
once again, and once for every mutant that no shorter run caught, and CI
did not end within its 10,800 s. The architecture runs long LCAS scenarios
outside CI, so the long runs now run on the RTL through ``make scenarios``,
and ``make signoff`` runs them beside the sign-off command. The scenario
target was seen to pass on spi and to fail on a run name that the bench
does not know (``BENCH ERROR at 2.0 ns: no run named bogus``). Its two-state
build gave the same output as the sign-off command's build on spi, in the
same time (12 s).

Run lr01 is ``make scenarios`` on a clone of c5407a4, the testbench with
the new power-up, beside other runs on the machine::

  scenario realign_v5: BENCH PASS in 496 s
  scenario realign: BENCH PASS in 1032 s
  scenario receive_resets: BENCH PASS in 1156 s
  scenario sink_changes: BENCH PASS in 1196 s
  scenario lcas_source: BENCH PASS in 2216 s

Unchecked
=========

- realign_v5 tests one reset instant, set by the length of the SPI write
  that starts the reset. If the SPI timing moves, its own scenario check
  fails the run rather than passing without the case.
- No run checks that a member whose V5 is really lost after the settling
  count is still reported in loss of V5 by the second missing V5 alone.
- About 190 receive frames a group are lost across the reset in realign_v5,
  as in realign, and no run judges that number.
