==================================================
so10: routed timing read as sign-off reads it
==================================================

``make signoff THREADS=4 SIGNOFF_JOBS=10`` ran on a fresh clone of commit
35a5aa0 with an empty build folder and an empty home folder (17:26 to
20:17), beside so09 until 19:27. Commit 35a5aa0 changes only the extraction
of the routed stages and the ECO's setup margin. Trial hold1 ran the same
flow on the database of so08 and gave the same routed DEF, byte for byte.

The verdict was::

  SIGNOFF PASS vcat_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Cause
=====

Hold slack in so08 and so09 was 1.3 ps below that of so04, at the BIST read
enable of deskew bank 2 (+0.1014 ns, fast corner), while the flow's ECO read
that path at +0.169 ns and its worst hold at +0.146 ns. Setup differed as
much: the ECO left +1.177 ns and sign-off read +0.862 ns. The path was
timed again by hand, on the same database, with each side's Liberty and each
side's SPEF. The SPEF made the difference, not the Liberty.

===========================  ===================  ===================
Hold to A_BIST_REN, bank 2   flow's SPEF          sign-off's SPEF
===========================  ===================  ===================
flow's Liberty (0.1.4)       +0.169 ns            +0.069 ns
sign-off's Liberty (0.1.3)   +0.195 ns            +0.101 ns
===========================  ===================  ===================

The capture clock of that macro arrived 146 ps later with sign-off's SPEF,
on long clock nets to the south arm. Two causes were found:

- The platform's RC script sets the via resistance for its parasitic
  estimates with ``set_layer_rc -via``, at 2 ohm a cut on Via1 to Via4, 0.4
  on TopVia1 and 0.22 on TopVia2, a tenth of the technology LEF's 20, 4 and
  2.2 ohm. The value stays in the database, and the extraction of the ECO
  and of the routed report read it. With the LEF's values put back before
  the extraction, the flow's SPEF gave the same hold path +0.103 ns with
  sign-off's Liberty, against sign-off's own +0.101 ns.
- Sign-off reads the slow corner with 12% more wire capacitance than the
  rules file gives and the fast corner with 12% less (the capacitance unit
  of its SPEF at each corner), while the flow read one model at both. With
  a scaled copy, the flow read the worst setup path at +0.651 ns against
  sign-off's +0.668 ns with the same Liberty.

The ECO had therefore repaired setup against a view that was about 0.3 ns
too kind, which its margin of 1.2 ns had been set to cover, and hold against
a view too kind on long clock nets.

Fix
===

The ECO and the routed report put the LEF's cut resistance back before each
extraction and read a scaled copy of the SPEF in each slow and fast scene.
The ECO's setup margin drops from 1.2 to 1.0 ns, since its view is now
slightly pessimistic (the flow's Liberty is the slower revision). The hold
margin stays at 0.13 ns.

The ECO of so10 read +0.179 ns of setup and +0.068 ns of hold as routed,
added 4,609 cells (so08: 2,898) and routed 16,800 nets again (so08: 9,611),
with no router violation and no antenna fault.

Result
======

The checks that carry figures are listed below beside so09.

=============  ===============================  ===============================
Check          so09 (37e9282)                   so10 (35a5aa0)
=============  ===============================  ===============================
slack          setup +0.862 ns, hold +0.101 ns  setup +1.417 ns, hold +0.144 ns
power          99.41 mW                         99.53 mW
ir             VDD 0.326%, VSS 0.455%           VDD 0.328%, VSS 0.455%
gatesim        8 of 8                           8 of 8
mutants        26 of 30, 15 of 20               26 of 30, 15 of 20
coverage       lines 96.95%, branches 95.62%    lines 96.95%, branches 95.62%
drc, lvs       3 of 3, 26 of 26                 3 of 3, 26 of 26
goals          2 of 2                           2 of 2
=============  ===============================  ===============================

The report's check lines, with the seconds from the start of the sign-off
run at which each check ended, were::

  PASS  bench        9 of 9 items passed, 882 s
  PASS  coverage     3 of 3 items passed, 2559 s
  PASS  lvs          26 of 26 items passed, 3919 s
  PASS  electrical   28 of 28 items passed, 4249 s
  PASS  slack        51 of 51 items passed, 4251 s
  PASS  drc          3 of 3 items passed, 5764 s
  PASS  power        5 of 5 items passed, 6814 s
  PASS  ir           2 of 2 items passed, 6917 s
  PASS  rtl          7 of 7 items passed, 7898 s
  PASS  gatesim      8 of 8 items passed, 8132 s
  PASS  mutants      2 of 2 items passed, 9024 s
  PASS  goals        2 of 2 items passed, 0 s

The die is 3,420 x 3,420 um (11,696,400 um2), with 82,115 placed cells and
1,556,645 um2 of cell area. Slack in so10 by mode at the worst corner is
listed below.

========  ============  ============
Mode      Setup (ns)    Hold (ns)
========  ============  ============
func      +1.417        +0.144
shift     +2.028        +0.147
capture   +13.623       +0.147
========  ============  ============

The project's own checks passed: the reset check on the three netlists, the
scan shift simulation (109 s), shift groups, shift skew (0.121 ns), hold
buffers (4.72% of cell area) and IR drop at 1.25 times scan-shift power,
VDD 0.75% and VSS 1.27% at 1.25 x 38.10 mW. That check reads the database,
and so now also the LEF's via resistance: on the layout of so09 it gives
VDD 0.69% and VSS 1.14% with the LEF's values, against 0.59% and 0.88%
with the platform's, so the figures of earlier runs were too low. Both stay
within the limit of 2%.

Hand-off views
==============

``make handoff THREADS=4 PARASITICS_DIR=build/signoff/full`` then ran in the
clone of so10 in two minutes and read every view back. Lines of its
manifest::

  handoff_read model slow_1p08V_125C: macro 3420.0 x 3420.0 um, 80 pins, 72 setup and 72 hold paths through the model
  handoff_read parasitics slow_1p08V_125C: 80 pad nets without wires, worst setup slack 1.224 ns at u_core.u_lcas.u_sink.visit_code[2]$_DFF_P_/D
  handoff_read parasitics fast_1p32V_m40C: 80 pad nets without wires, worst hold slack 0.136 ns at u_core.u_deskew.g_bank[1].u_bank.u_sram.u_macro/A_ADDR[6]
  handoff_read netlist: 270073 instances, 80 ports, 14187 scan flops of the description found
  handoff_gds: top cell vcat_chip, 3420.0 x 3420.0 um as in the abstract, seal ring on 39/4 spans the die
  handoff_read scan: 8 chains of 14187 flops in the DEF, in the order of the table

Not checked
===========

The lock check has nothing to compare in a clone outside the project's home.
The bench of so10 had no check for the review rows V1, D14, D19, D27 and D28,
and later runs found three faults of its RTL (rows D28, D29 and D30, record
tb01), so so10 signs off an RTL that has them.
Record mr02 holds the reports for each mode and the IR drop
at 1.25 times the shift and the workload power on the so10 database. The
release bars were not run; the design's own bench alone catches 83.3% of the
mutants over all modules, below the 85% that binds at a release.
