======================================================
so13: whole run on the layout of the mended RTL
======================================================

Run so13 is ``make signoff`` on the layout of the RTL with the fixes of review
rows D31 to D39. A clean clone of b4b5ca0 was made at 03:13 with empty build
and home folders, and the script went on as below, on 15 cores::

  make gds                          # run fl5, 03:13 to 03:27
  git pull --ff-only                # to 4f6720c, 03:42
  make signoff SIGNOFF_JOBS=13      # 03:43 on

The commits between b4b5ca0 and 4f6720c change only the testbench, the
documents and the sign-off configuration, which the flow does not read, and
make found every stage up to date after the pull. The run was stopped at
about 07:25 by the end of the session, with gate simulation, mutants, IR drop, goals and record still running, so it gave
no verdict.

Result
======

The project's own checks passed::

  RESET X CHECK PASS (RTL, synthesized and final netlists)
  SCAN SHIFT PASS in 148 s (45,216 scan-out bits compared, 0 errors)
  check shift_groups: PASS (3767, 3767, 3767 and 3766 of 15,067)
  ir_shift: VDD worst drop 10.38 mV (0.87 %) at 1.25 x 38.35 mW, limit 2.0 %, PASS
  ir_shift: VSS worst drop 7.96 mV (0.66 %) at 1.25 x 38.35 mW, limit 2.0 %, PASS
  check shift_skew: PASS worst group spread 0.130 ns, limit 0.60 ns, 4 groups
  check hold_buffers: PASS 4.58 % of cell area, limit 10.0 %

The floorplan check, run in the same clone on the build after the flow,
passed every item (52.0% planned, 53.1% placed, scan groups 3767, 3767, 3767
and 3766 of share 3767, 254 functional clock gates).

The sign-off command's checks that ended before the stop::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  structure    6 of 6 items passed, 69 s
  PASS  placement    3 of 3 items passed, 204 s
  PASS  equiv        6 of 6 items passed, 209 s
  PASS  antenna      1 of 1 items passed, 289 s
  PASS  crossings    12 of 12 items passed, 438 s
  PASS  grid         11 of 11 items passed, 971 s
  PASS  bench        11 of 11 items passed, 1456 s
  PASS  routing      6 of 6 items passed, 3620 s
  PASS  coverage     3 of 3 items passed, 4020 s
  PASS  parasitics   3 of 3 items passed, 5714 s
  PASS  electrical   28 of 28 items passed, 5716 s
  PASS  slack        51 of 51 items passed, 5721 s
  PASS  corners      15 of 15 items passed, 5721 s
  PASS  lvs          26 of 26 items passed, 6021 s
  PASS  macros       15 of 15 items passed, 6406 s
  PASS  drc          3 of 3 items passed, 8795 s
  PASS  constrained  26 of 26 items passed, 9083 s
  PASS  clocks       27 of 27 items passed, 9083 s
  PASS  exceptions   3 of 3 items passed, 9083 s
  PASS  sdc          34 of 34 items passed, 9084 s
  PASS  rtl          7 of 7 items passed, 11668 s
  PASS  power        5 of 5 items passed, 11723 s

The worst setup path is now from the line mirror's token member to the K4 add
stage (``u_line_if.u_mirror.token_member[4]`` to ``u_k4.u_add.s1_sq[4]``,
+1.144 ns), no longer in the LCAS sink, whose path to ``visit_rx_ctrl`` comes
next. The mended sink's ``current`` update had lengthened that path to +0.494
ns as routed in the trial flow of 0e94c2e, and the ECO stage recovered it.

=============================  =====================  ======================
Figure                         so12                   so13
=============================  =====================  ======================
synthesized cells              63,370                 63,528 (fl5)
worst setup, all modes         +1.104 ns              +1.144 ns
worst hold, all modes          +0.146 ns              +0.142 ns
hold buffers                   5.25%                  4.58%
scan flops                     15,041                 15,067
shift skew                     0.113 ns               0.130 ns
IR at 1.25 x shift power       0.86%, 0.57%           0.87%, 0.66%
coverage, design's own runs    97.43%, 95.97%         97.3%, 95.9%
payload fill                   100.00%                100.00%
workload power                 107.19 mW              106.69 mW
IR at 1.25 x workload power    0.84%, 0.87% (mr03)    0.87%, 0.93% (mr04)
=============================  =====================  ======================

Not checked
===========

Gate simulation of each run from all ones and three random starts had
reached the state below when the run was stopped::

  ============  =========  ===========  ===========  ===========  ===========
  Netlist       Run        all ones     seed 1       seed 2       seed 3
  ============  =========  ===========  ===========  ===========  ===========
  synthesized   spi        PASS         PASS         PASS         PASS
  synthesized   bist       PASS         PASS         PASS         PASS
  synthesized   workload   PASS         PASS         PASS         PASS
  synthesized   narrow     PASS         PASS         PASS         PASS
  synthesized   lcas       PASS         PASS         PASS         PASS
  synthesized   rsack      PASS         PASS         PASS         PASS
  final         spi        PASS         PASS         PASS         PASS
  final         bist       PASS         PASS         PASS         PASS
  final         workload   PASS         PASS         PASS         PASS
  final         narrow     PASS         PASS         PASS         PASS
  final         lcas       not ended    not ended    not ended    not ended
  final         rsack      not ended    not ended    not ended    not ended
  ============  =========  ===========  ===========  ===========  ===========

The checks that had not ended (gate simulation, mutants, IR drop, goals and record) have no result for this layout, so it is
not signed off. The hand-off views (run ho13) and the reports of each mode
(run mr04, all modes and corners met, worst setup +1.005 ns and hold +0.137
ns with Liberty 0.1.4) were built from the same database while the run went
on, and every hand-off view was read back, with no driver left without a
load.

