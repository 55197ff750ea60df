==================================
so16: release run of release 1.2
==================================

Run so16 is ``make signoff SIGNOFF_FLAGS=--release THREADS=6
SIGNOFF_JOBS=11`` on a clean clone of 9738dfe with empty build and home
folders, on 15 cores with nothing else heavy running. 9738dfe holds the RTL
of a627b52 and the testbench and flow of so15. It differs from fd405aa, the
tree of so15, only in documents, run records, the wording of the pending
list and the record ``runs/signoff.csv`` that so15 wrote. A release run holds
the sign-off command to its release bars and compares its figures with that
record. The flow ran from 04:02 to 04:16, the project's own checks to 04:18,
and the sign-off command and the long runs from 04:18 to 08:36.

The routed DEF and the final, clock-tree, placed and synthesized netlists are
byte for byte those of so15. The GDS differs from so15's only in the date
fields of its library and structure headers (one BGNLIB and 526 BGNSTR
records of 24,927,132), so the layout is that of so15 and so14.

Result
======

The run ended::

  SIGNOFF PASS vcat_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed with the figures of so15::

  RESET X CHECK PASS (RTL, synthesized and final netlists)
  SCAN SHIFT PASS in 110 s
  check shift_groups: PASS (3767, 3767, 3767 and 3766 of 15,067)
  ir_shift: VDD worst drop 13.41 mV (1.12 %) at 1.25 x 39.75 mW, limit 2.0 %, PASS
  ir_shift: VSS worst drop 9.86 mV (0.82 %) at 1.25 x 39.75 mW, limit 2.0 %, PASS
  check shift_skew: PASS worst group spread 0.124 ns, limit 0.60 ns, 4 groups
  check hold_buffers: PASS 5.93 % of cell area, limit 10.0 %

The long runs passed beside the sign-off command::

  scenario realign_v5: BENCH PASS in 162 s
  scenario realign: BENCH PASS in 360 s
  scenario receive_resets: BENCH PASS in 421 s
  scenario sink_changes: BENCH PASS in 454 s
  scenario lcas_source: BENCH PASS in 1110 s

The sign-off command's checks::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  placement    3 of 3 items passed, 57 s
  PASS  structure    6 of 6 items passed, 58 s
  PASS  antenna      1 of 1 items passed, 87 s
  PASS  equiv        6 of 6 items passed, 173 s
  PASS  grid         11 of 11 items passed, 249 s
  PASS  crossings    12 of 12 items passed, 271 s
  PASS  parasitics   3 of 3 items passed, 574 s
  PASS  electrical   28 of 28 items passed, 619 s
  PASS  slack        51 of 51 items passed, 636 s
  PASS  corners      15 of 15 items passed, 636 s
  PASS  bench        11 of 11 items passed, 1283 s
  PASS  coverage     3 of 3 items passed, 2046 s
  PASS  lvs          26 of 26 items passed, 3126 s
  PASS  routing      6 of 6 items passed, 3642 s
  PASS  clocks       27 of 27 items passed, 4420 s
  PASS  exceptions   3 of 3 items passed, 4420 s
  PASS  constrained  26 of 26 items passed, 4420 s
  PASS  sdc          34 of 34 items passed, 4420 s
  PASS  drc          3 of 3 items passed, 4517 s
  PASS  macros       15 of 15 items passed, 5990 s
  PASS  power        5 of 5 items passed, 7369 s
  PASS  ir           2 of 2 items passed, 7894 s
  PASS  rtl          7 of 7 items passed, 9687 s
  PASS  gatesim      12 of 12 items passed, 14192 s
  PASS  mutants      2 of 2 items passed, 15515 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       23 of 23 items passed, 0 s

Gate simulation ran each of the six runs of the design description from
all ones and three random starts on the synthesized and on the final
netlist, and all 12 items passed. The check ended 14,192 s after the
sign-off command started, against 14,127 s in so15. The record check
compared the run's 21 recorded figures with ``runs/signoff.csv`` and found
each equal to the record's precision, within the release bars.

The mutant check caught 27 of 30 mutants over all modules and 17 of 20 in
control logic (90% and 85%, against 85% and 70%), and proved one of each
draw equivalent. Its six survivors are those of so12 and so15
(``held_index``, ``visit_pass``, ``row``, ``line_count_q[1]``,
``check_candidate`` and ``add_ok``), each read in the review table. Coverage
was 97.78% of lines and 96.78% of branches.

The bench check noted that the six runs of the design description took
1,867 s in all on the RTL, against the 40 s that gate simulation and the
mutant check assume.

The figures of so16 are compared below with those of so15, which the release
bars compared with.

=============================  =====================  ======================
Figure                         so15                   so16
=============================  =====================  ======================
worst setup, all modes         +1.108 ns              +1.108 ns
worst hold, all modes          +0.153 ns              +0.153 ns
synthesized cells              63,527                 63,527
cell area                      1,682,451 um2          1,682,451 um2
power                          108.71 mW              108.71 mW
IR at workload power           0.436%, 0.415%         0.436%, 0.415%
coverage, lines and branches   97.78%, 96.78%         97.78%, 96.78%
mutants                        27/30, 17/20           27/30, 17/20
gate simulation                12 of 12               12 of 12
bench runs on the RTL          1,820 s                1,867 s
=============================  =====================  ======================

Hand-off views and mode reports
===============================

No hand-off or mode-report run was made on the so16 build. Since its routed
DEF and netlists are byte for byte those of so15, the hand-off views of run
ho15 and the mode reports of run mr06, both built from the so15 database, are
those of this layout.

Unchecked
=========

- The final layout keeps ``rebuffer6617``, whose output drives nothing.
- The GDS of so16 was compared with so15's record by record, not by a
  layout XOR.
