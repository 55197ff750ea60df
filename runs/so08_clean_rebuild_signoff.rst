==================================================
so08: make signoff on a clean clone of 04dcfff
==================================================

``make signoff THREADS=6 SIGNOFF_JOBS=10`` ran on a fresh clone of commit
04dcfff with an empty build folder and an empty home folder, alone on the
machine but for a coverage trial and two single testbench runs in its first
half hour (10:51 to about 13:30). Commit 04dcfff adds the rsack run, an
RS-Ack wait of 144 ms with a silent far end, as an extra bench that counts
for coverage and mutants and stays out of gate simulation. The RTL and the
flow are those of so07, and the routed DEF is byte-identical to so07's.

The verdict was::

  SIGNOFF OPEN vcat_chip (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Result
======

The checks that changed or that carry figures are listed below.

=============  ========  =====================================================
Check          Verdict   Lines of the report
=============  ========  =====================================================
bench          PASS      9 of 9 items, 454 s of runs, payload fill 100%
coverage       PASS      lines 96.95% (2,893 of 2,984), branches 95.53%
                         (1,091 of 1,142)
gatesim        PASS      8 of 8, every run from seed1 to seed3 and all ones on
                         the synthesized and the final netlist
mutants        OPEN      25 of 30 over all modules (26 needed), 15 of 20 in
                         control logic (14 needed), 8,218 s
power          PASS      99.41 mW on the workload, typical corner
ir             PASS      VDD 0.326% at (2116, 2196), VSS 0.455% at (1095, 1829)
slack          PASS      51 of 51, setup +0.862 ns, hold +0.101 ns
drc            PASS      3 of 3
lvs            PASS      26 of 26
goals          PASS      2 of 2, die 11,696,400 um2, payload fill 100%
=============  ========  =====================================================

The project's own checks passed: the reset check on the RTL, the synthesized
and the placed netlist, the scan shift simulation (71 s), shift groups, shift
skew (0.121 ns against 0.6 ns), hold buffers (4.65% of cell area) and IR drop
at 1.25 times scan-shift power (VDD 0.59%, VSS 0.88% at 1.25 x 37.44 mW).

Diagnosis
=========

The rsack run was aimed at the wait counter of group 3, read from the
mutant's name ``wait_packets[12]``. That index counts bits of the flattened
array, in which element 0 comes first, so bit 12 is bit 0 of group 0's
counter. The mutant passed the rsack run in so08 (mutant log: BENCH PASS,
144 ms), and the survivors are the five of mut3.

Fix
===

Commit e456f54 moves the rsack run to group 0. By hand, bit 0 of group 0's
counter held at 1 fails the run with two status reads (0x0010, the timeout
alarm, where 0x0001, still waiting, is expected), and the unchanged RTL
passes it in 422 s.

Run mut4, ``signoff run signoff/vcat_chip.toml --only
design,bench,coverage,mutants -j 12`` on a clean clone of e456f54, gave::

  FAIL  mutants      2 of 3 items passed, 3504 s
          fail pending/*: nothing fails under the pending row vcat_chip:mutants: remove the row
          note: all: 83.3% by the design's own bench alone, which is what binds at a release

Both bars were met, 26 of 30 over all modules and 15 of 20 in control logic,
and the row was removed. The survivors over all modules are the four that
change no output by reasoning (review table, introduction).

=========  ===========  ===============
Run        All modules  Control logic
=========  ===========  ===============
mut3       25 of 30     15 of 20
so08       25 of 30     15 of 20
mut4       26 of 30     15 of 20
=========  ===========  ===============

Not checked
===========

The lock check has nothing to compare in a clone outside the project's home.
The release bars were not run, and they count the design's own bench alone,
which gives 25 of 30 over all modules in so08.
