=========================================================
rc01 and dl01: record and decks of the present layout
=========================================================

The sign-off command compares a whole run's main figures with
``runs/signoff.csv``, and a release run admits no stale record. The record
still held the figures of so10, whose RTL lacks the fixes of review rows D28
to D30 (58,636 synthesized cells against 63,370), so a release run of the
present tree would have failed its record check.

Run rc01 renews the record on the layout of fl4 (the flow on a clean clone
of 3f16f6c, whose design inputs equal those of bd3e05e), in a clone of
4737a7b:

  signoff run signoff/vcat_chip.toml --only bench,size,placement,routing,exceptions,slack,constrained,power -j 7 --record

Run dl01 is the DRC and LVS checks of the command on the same build
(``--only drc,lvs -j 3``), since the 3,400 um die of fl4 had not been through
either.

Result
======

Both runs passed every check that they ran (the last two lines are dl01's)::

  PASS  size         2 of 2 items passed, 8 s
  PASS  placement    3 of 3 items passed, 31 s
  PASS  slack        51 of 51 items passed, 311 s
  PASS  routing      6 of 6 items passed, 658 s
  PASS  exceptions   3 of 3 items passed, 681 s
  PASS  constrained  26 of 26 items passed, 682 s
  PASS  bench        11 of 11 items passed, 922 s
  PASS  power        5 of 5 items passed, 6311 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  PASS  lvs          26 of 26 items passed, 4133 s
  PASS  drc          3 of 3 items passed, 6265 s

The recorded figures are compared with those of so10 below.

=========================  ==============  ==============
Figure                     so10            rc01
=========================  ==============  ==============
synthesized cells          58,636          63,370
die area                   11,696,400 um2  11,560,000 um2
core area                  6,944,121 um2   7,138,680 um2
placed cell area           1,556,645 um2   1,654,330 um2
wire length                8.23 m          7.98 m
workload power             99.53 mW        107.19 mW
setup slack                +1.417 ns       +1.104 ns
hold slack                 +0.144 ns       +0.146 ns
timed endpoints            96,498          102,409
excepted endpoints         944             976
=========================  ==============  ==============

The worst setup path of rc01 runs from the LCAS group table
(``u_lcas.member_group[94]``) to ``u_lcas.u_sink.eval_end_sq[4]``, through
the boundary evaluation that compares the group of all 63 members and
gathers the SQ of the member that sends EOS. In so10 the worst path ended at
``u_lcas.u_sink.visit_code[2]`` with +1.417 ns. The present path is logic
depth of the RTL, so the flow cannot take it back to so10's margin, and a
pipeline stage there would be a change of the frozen RTL. The setup margin
is therefore 0.313 ns below so10's and stays listed as open.

The power figure rises with the added logic of the D29 fixes, and all of it
comes from the workload on the final netlist (the command notes that glitch
power is left out, since the activity run has no cell delays).

Not checked
===========

rc01 ran no gate simulation other than the power check's workload, and no
mutants, coverage, IR or equivalence. Those run in so12.
