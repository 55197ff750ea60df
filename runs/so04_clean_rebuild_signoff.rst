==================================================
so04: make signoff on a clean clone of f1f71d6
==================================================

``make signoff THREADS=6 SIGNOFF_JOBS=10`` ran on a fresh clone of commit
f1f71d6 with an empty home folder. It holds the func SDC fix of the chain
heads (c2960e4), the RTL comparison's ``[[retimed]]`` arrays (63bf2ad),
patience 8 and the power window (d649c69), but not the grid and fill fixes
(5b1f35a, 001f441), which run f2 checks separately. The flow and the
project's checks took 11 minutes, the sign-off command 202 (213 in all).
The verdict was SIGNOFF FAIL with 22 checks passed. The only failed check is power, whose pending row no longer covered a failure: the power check itself passed.

Result
======

The checks are listed below with the lines of the report.

=============  ========  =====================================================
Check          Verdict   Lines of the report
=============  ========  =====================================================
slack          PASS      51 of 51 items, every mode and corner
electrical     PASS      28 of 28 items
crossings      PASS      12 of 12 items
sdc            PASS      34 of 34 items
constrained    PASS      26 of 26 items
exceptions     PASS      3 of 3 items
clocks         PASS      27 of 27 items
corners        PASS      15 of 15 items
lvs            PASS      26 of 26 items
equiv          PASS      6 of 6 items
rtl            PASS      7 of 7 items; 2,045 of 53,301 points rest on 20,000
                         random cycles, and 1,218 registers behind the
                         ``[[retimed]]`` arrays never changed in them
bench          PASS      9 of 9 items (runs of f1f71d6's bench)
coverage       PASS      3 of 3 items
macros, grid,  PASS      all items
antenna,
placement,
structure,
size, design,
parasitics
routing        OPEN      top_layer: 80 ports on the bond pads' TopMetal2
drc            OPEN      M2.j global Metal2 density (tiled fill), M2Fil.h (3),
                         M3Fil.h (2), M5Fil.h (1) windows, TV2.a (4), TM2.b (1)
mutants        OPEN      20 of 30 and 11 of 20 caught, as in mut1 (the bench
                         of f1f71d6 has none of the checks of 6dfb0b9)
gatesim        OPEN      6 of 8: lcas fails from seed1 and seed2 on both
                         netlists
power          PASS      113.71 mW (its stale pending row failed the check)
ir             OPEN      VSS drop 1.94% against 1.6%, VDD within
=============  ========  =====================================================

Notes
=====

Timing closed once the func SDC disabled the chain heads' clock-to-SCD
check arcs instead of their pins: the worst setup slack is +0.813 ns and the
worst hold slack +0.103 ns (capture mode, fast corner), against -20.342 and
-0.312 ns in so03. The ECO stage added 1,823 hold buffers, and hold buffers
take 3.51% of the cell area. The project's checks passed on the final netlist:
scan shift (173 s), reset at RTL, synthesized and placed level, shift groups
(4,341, 4,341, 4,340 and 4,340 flops), shift skew 0.125 ns, hold buffers
3.51%, and IR at 1.25 times scan-shift power (VDD 1.61%, VSS 0.97% at
1.25 x 41.62 mW).

The RTL comparison passes, but a large part of it rests on simulation. The
registers that the listed arrays feed are compared over 64 random runs of
20,000 cycles, and 1,218 of them never changed there, so the check says
little about them. The flow's equivalence check, which CI runs on the placed
netlist, proves them.

The gate simulation ran every bench run from four starts on both netlists,
at patience 8. spi, bist and workload passed everywhere (the workload took 58
to 60 minutes a start on the final netlist, lcas 105 to 107). lcas failed from
seed1 and seed2 on both netlists::

  BENCH ERROR at 70156682.5 ns: add group 5: cHEC error in sync
  BENCH ERROR at 22893500.8 ns: fewer than 1 frames per group within 6000 us

On the RTL the lcas run passes from seed 1 and fails from seed 2, so the run
depends on its start, and whether the bench or the RTL is at fault is open
(review row D20). The power check averaged the workload over its measurement
window, 34.90 to 36.91 ms, and gave 113.71 mW, about twice the first estimate.
At that power VSS drops 1.94% (23.3 mV at 1610.7, 1678.6 um) against the
limit of 1.6%, while VDD is within it.

Run f2 is the flow of the tree of 001f441, with the pad feed straps kept a
spacing clear of the grid and the metal fill in tiles. The router's check
found no violation (5 before), and the sign-off command's grid check passed
11 of 11. The sign-off command's drc check on its GDS found no marker
of any rule (5,602 s), so the density, filler and grid rules that fail in
so04 are met with those two commits.
