=====================================
so12: release run of release 1.1
=====================================

Run so12 is the release run of release 1.1. A clean clone of ea9a6d7 was
made at 07:54 with empty build and home folders, and the script of the run
went on as below, on 15 cores::

  make gds
  git pull --ff-only          # to bd3e05e, once the record of rc01 had landed
  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=13

The flow ran from 07:54 to 08:10 while rc01 wrote the record, and bd3e05e
adds only that record (``runs/signoff.csv``), which the flow does not read.
The pull left a clean tree, and make found every stage up to date. The final
netlist and DEF equal those of fl4 byte for byte. The project's checks and
the sign-off command ran from 08:18 to 11:26.

Result
======

The project's own checks passed::

  RESET X CHECK PASS (RTL, synthesized and final netlists)
  SCAN SHIFT PASS in 104 s
  check shift_groups: PASS
  ir_shift: VDD worst drop 10.38 mV (0.86 %) at 1.25 x 39.08 mW, limit 2.0 %, PASS
  ir_shift: VSS worst drop 6.84 mV (0.57 %) at 1.25 x 39.08 mW, limit 2.0 %, PASS
  check shift_skew: PASS worst group spread 0.113 ns, limit 0.60 ns, 4 groups
  check hold_buffers: PASS 5.25 % of cell area, limit 10.0 %

The floorplan check, run in the same clone on the build after the flow,
passed every item (52.0% planned, 53.2% placed, scan groups 3761, 3760, 3760
and 3760 of share 3761, 254 functional clock gates).

The sign-off command gave, at the release bars::

  PASS  lvs          26 of 26 items passed, 2480 s
  PASS  rtl          7 of 7 items passed, 3229 s
  PASS  drc          3 of 3 items passed, 4061 s
  PASS  power        5 of 5 items passed, 6296 s
  PASS  ir           2 of 2 items passed, 6432 s
  PASS  gatesim      12 of 12 items passed, 10706 s
  PASS  mutants      2 of 2 items passed, 11142 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS vcat_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as well: lock, design, size, placement, structure,
antenna, grid, crossings (12 of 12), equiv, parasitics, electrical (28 of
28), slack (51 of 51), corners, macros, bench (11 of 11), coverage, routing,
constrained, exceptions, clocks (27 of 27), sdc (34 of 34) and goals. The
main figures are compared with so10 below.

=============================  ==================  ==================
Figure                         so10                so12
=============================  ==================  ==================
synthesized cells              58,636              63,370
die                            3,420 um            3,400 um
worst setup, all modes         +1.417 ns           +1.104 ns
worst hold, all modes          +0.144 ns           +0.146 ns
workload power                 99.53 mW            107.19 mW
IR drop at workload power      0.455%              0.414%
coverage, lines                96.95%              97.43%
coverage, branches             95.62%              95.97%
mutants, all modules           26 of 30            27 of 30
mutants, control logic         15 of 20            17 of 20
=============================  ==================  ==================

so10's mutant figures count the rsack run, then an extra bench, and so10
was not a release run, while so12 counts the design's own runs alone. The
setup margin is 0.313 ns below so10's. Its worst path, from the LCAS group
table to ``u_lcas.u_sink.eval_end_sq[4]``, is logic depth of the RTL (record
rc01).

Gate simulation ran every run from all ones and from seeds 1 to 3 on both
netlists. The wall time of each, from its start to the end of its log, under
a load of about 13 jobs, is listed below.

============  =========  ===========  ===========  ===========  ===========
Netlist       Run        all ones     seed 1       seed 2       seed 3
============  =========  ===========  ===========  ===========  ===========
synthesized   spi        PASS 86 s    PASS 149 s   PASS 60 s    PASS 65 s
synthesized   bist       PASS 688 s   PASS 226 s   PASS 37 s    PASS 92 s
synthesized   workload   PASS 423 s   PASS 836 s   PASS 358 s   PASS 401 s
synthesized   narrow     PASS 702 s   PASS 652 s   PASS 430 s   PASS 385 s
synthesized   lcas       PASS 1540 s  PASS 1515 s  PASS 1275 s  PASS 1229 s
synthesized   rsack      PASS 1245 s  PASS 1216 s  PASS 2246 s  PASS 1911 s
final         spi        PASS 691 s   PASS 755 s   PASS 1410 s  PASS 207 s
final         bist       PASS 1302 s  PASS 998 s   PASS 461 s   PASS 1866 s
final         workload   PASS 2432 s  PASS 2548 s  PASS 2718 s  PASS 2752 s
final         narrow     PASS 2265 s  PASS 2591 s  PASS 4296 s  PASS 2549 s
final         lcas       PASS 7452 s  PASS 7140 s  PASS 7331 s  PASS 7195 s
final         rsack      PASS 6885 s  PASS 6813 s  PASS 6983 s  PASS 6987 s
============  =========  ===========  ===========  ===========  ===========

The mutant check caught 27 of 30 mutants over all modules and 17 of 20 in
control logic with the design's own runs, and proved one of each draw
equivalent. The survivors are ``held_index`` bit 0 stuck at 1,
``visit_pass`` of ``vcat_lcas`` never reset, ``row`` of ``vcat_line_add``
never reset, bit 1 of the LINE soft reset count inverted, ``check_candidate``
loaded in every slot phase but 3, and ``add_ok`` of a group never loaded. The
design review table gives the verdict on each. Before so12, probes with the
mutated netlist of ci11 (the same draw) had shown that the mutant in the
sink's sequence count is caught by the lcas run and that the ``row`` mutant
passes all six runs.

Not checked
===========

The extra-bench run lcas_source does not run at a release, so so12 did not
run it; it passed as the run without a mutant of ci11's mutant check on the
same RTL. No run without the release bars was made at bd3e05e. The layout
keeps three cells whose outputs drive no load after timing repair, which
the sign-off checks do not flag.
