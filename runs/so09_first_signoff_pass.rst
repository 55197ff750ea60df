==================================================
so09: make signoff on a clean clone of 37e9282
==================================================

``make signoff THREADS=6 SIGNOFF_JOBS=10`` ran on a fresh clone of commit
37e9282 with an empty build folder and an empty home folder (16:22 to 19:27).
The RTL, the testbench and the flow are those of e456f54, whose design,
bench, coverage and mutant checks passed in mut4. From 16:45 on the machine
also ran the layout trials that led to so10, and from 17:26 so10 itself, so
the checks took longer than in so08. The routed DEF equals so08's.

The verdict was::

  SIGNOFF PASS vcat_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

This is the first whole run that signs the chip off.

Result
======

The checks that carry figures are listed below.

=============  ========  =====================================================
Check          Verdict   Lines of the report
=============  ========  =====================================================
bench          PASS      9 of 9 items, payload fill 100%
coverage       PASS      lines 96.95% (2,893 of 2,984), branches 95.62%
                         (1,092 of 1,142)
gatesim        PASS      8 of 8, every run from seed1 to seed3 and all ones on
                         the synthesized and the final netlist, 8,439 s
mutants        PASS      26 of 30 over all modules (86.7%, at least 85%), 15 of
                         20 in control logic (75%, at least 70%), 9,908 s
power          PASS      99.41 mW on the workload, typical corner
ir             PASS      VDD 0.326% at (2116, 2196), VSS 0.455% at (1095, 1829)
slack          PASS      51 of 51, setup +0.862 ns, hold +0.101 ns
drc            PASS      3 of 3, 863 KLayout rules and density
lvs            PASS      26 of 26
goals          PASS      2 of 2, die 11,696,400 um2, payload fill 100%
=============  ========  =====================================================

The project's own checks passed: the reset check on the RTL, the synthesized
and the placed netlist, the scan shift simulation (shift, capture, shift
through all eight chains, 112 s), shift groups, shift skew (0.121 ns against
0.6 ns), hold buffers (4.65% of cell area) and IR drop at 1.25 times
scan-shift power (VDD 0.59%, VSS 0.88% at 1.25 x 37.44 mW).

The mutant check notes that the design's own bench alone catches 83.3% over
all modules, which is what binds at a release, since the rsack run is an
extra bench. The survivors are those of mut4.

The rsack run on the final netlist
==================================

The rsack run stays out of gate simulation because of its length. To learn
whether it passes there, the gate-simulation binary of so09's final netlist
was run by hand with ``+test=rsack``, once from all ones
(``+verilator+rand+reset+1``) and once from seed 2, beside so10. Both ended
with BENCH PASS at 144 ms, after 5,419 and 5,408 s on one core each. The
synthesized netlist and seeds 1 and 3 were not run.

Not checked
===========

The lock check has nothing to compare in a clone outside the project's home.
``signoff lock`` in the project's home read the limits file equal to the
locked one (LOCK PASS). Hold slack is 1.3 ps below that of so04 (+0.1014
against +0.1027 ns), which so10 takes up.
