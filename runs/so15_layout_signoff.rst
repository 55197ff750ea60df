===========================================
so15: whole run on the layout of a627b52
===========================================

Run so15 is ``make signoff THREADS=6 SIGNOFF_JOBS=11`` on a clean clone of
fd405aa with empty build and home folders, on 15 cores with nothing else
heavy running. fd405aa holds the RTL of a627b52 (the fixes of review rows D31
to D39), the testbench with the long run realign_v5 and the power-up of row
D40, and the sign-off configuration without the long runs, which ``make
signoff`` runs through ``make scenarios`` beside the sign-off command. The
flow ran from 17:09 to 17:24, and the sign-off command and the long runs
from 17:24 to 21:57. The routed DEF and the final and synthesized
netlists are byte for byte those of so14, and the GDS differs from so14's
only in the date fields of its library and structure headers, so the
layout is that of so14.

Result
======

The run ended::

  SIGNOFF PASS vcat_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record step wrote its 21 figures to ``runs/signoff.csv`` (setup slack
1.1075 ns, hold slack 0.15325 ns, 63,527 synthesized cells, cell area
1,682,451 um2, power 108.71 mW, payload fill 100%).

The project's own checks passed::

  RESET X CHECK PASS (RTL, synthesized and final netlists)
  SCAN SHIFT PASS in 118 s (45,216 scan-out bits compared, 0 errors)
  check shift_groups: PASS (3767, 3767, 3767 and 3766 of 15,067)
  ir_shift: VDD worst drop 13.41 mV (1.12 %) at 1.25 x 39.75 mW, limit 2.0 %, PASS
  ir_shift: VSS worst drop 9.86 mV (0.82 %) at 1.25 x 39.75 mW, limit 2.0 %, PASS
  check shift_skew: PASS worst group spread 0.124 ns, limit 0.60 ns, 4 groups
  check hold_buffers: PASS 5.93 % of cell area, limit 10.0 %

The long runs passed beside the sign-off command::

  scenario realign_v5: BENCH PASS in 147 s
  scenario realign: BENCH PASS in 342 s
  scenario receive_resets: BENCH PASS in 411 s
  scenario sink_changes: BENCH PASS in 448 s
  scenario lcas_source: BENCH PASS in 1081 s

The sign-off command's checks::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 10 s
  PASS  placement    3 of 3 items passed, 40 s
  PASS  structure    6 of 6 items passed, 53 s
  PASS  antenna      1 of 1 items passed, 83 s
  PASS  crossings    12 of 12 items passed, 153 s
  PASS  equiv        6 of 6 items passed, 302 s
  PASS  grid         11 of 11 items passed, 344 s
  PASS  parasitics   3 of 3 items passed, 364 s
  PASS  electrical   28 of 28 items passed, 364 s
  PASS  slack        51 of 51 items passed, 368 s
  PASS  corners      15 of 15 items passed, 370 s
  PASS  bench        11 of 11 items passed, 1041 s
  PASS  coverage     3 of 3 items passed, 1109 s
  PASS  constrained  26 of 26 items passed, 1467 s
  PASS  exceptions   3 of 3 items passed, 1467 s
  PASS  clocks       27 of 27 items passed, 1467 s
  PASS  sdc          34 of 34 items passed, 1467 s
  PASS  lvs          26 of 26 items passed, 2319 s
  PASS  power        5 of 5 items passed, 8023 s
  PASS  macros       15 of 15 items passed, 8106 s
  PASS  drc          3 of 3 items passed, 8190 s
  PASS  routing      6 of 6 items passed, 8421 s
  PASS  ir           2 of 2 items passed, 8478 s
  PASS  rtl          7 of 7 items passed, 10700 s
  PASS  gatesim      12 of 12 items passed, 14127 s
  PASS  mutants      2 of 2 items passed, 16325 s
  PASS  goals        2 of 2 items passed, 0 s

Gate simulation ran each of the six runs of the design description from
all ones and three random starts on the synthesized and on the final
netlist. All 12 items passed. The last
to end were lcas and rsack on the final netlist, which started between 18:24
and 18:46, under a load of about 11 jobs, and the check ended 14,127 s
after the sign-off command started. The bench check
noted that the six runs took 1,820 s in all on the RTL, against the 40 s
that gate simulation and the mutant check assume.

The mutant check caught 27 of 30 mutants over all modules and 17 of 20 in
control logic (90% and 85%, against 85% and 70%), and proved one of each
draw equivalent. Its six survivors and two equivalent mutants are those of
so12 and cf14 (``held_index``, ``visit_pass``, ``row``,
``line_count_q[1]``, ``check_candidate`` and ``add_ok``), each read in the
review table. Coverage was 97.78% of lines and 96.78% of branches.

The power check simulated the workload on the final netlist for its
activity (from 35.6 to 37.6 ms of its 39.0 ms) and found 97.6 mW in the
core. The IR check fed from the five VDD and five VSS pads read a worst
drop of 5.24 mV (0.44%) on VDD and 4.98 mV (0.41%) on VSS at that power,
against the 1.6% that the specification derives for the workload's own
power.

=============================  =====================  ======================
Figure                         so14 (stopped)         so15
=============================  =====================  ======================
worst setup, all modes         +1.108 ns              +1.108 ns
worst hold, all modes          +0.153 ns              +0.153 ns
hold buffers                   5.93%                  5.93%
workload power, core           not ended (so14b)      97.6 mW
IR at workload power           not ended (so14b)      0.44%, 0.41%
IR at 1.25 x workload power    not ended (mr05)       0.88%, 0.94% (mr06)
gate simulation, final         in part                12 of 12
mutants                        27/30, 17/20 (cf14)    27/30, 17/20
=============================  =====================  ======================

Hand-off views (ho15) and mode reports (mr06)
=============================================

``make handoff THREADS=4`` ran on the so15 build from 19:12 to 19:18, beside
the sign-off command, with its own extraction by the sign-off command, and
every view was read back with the same lines as in ho14, among them::

  handoff_read netlist: 286301 instances, 80 ports, 15067 scan flops of the description found
  handoff_read parasitics fast_1p32V_m40C: 1 drivers with no load and no wire: rebuffer6617/Y
  handoff_read parasitics fast_1p32V_m40C: 80 pad nets without wires, worst hold slack 0.140 ns at u_core.u_gfp_sink.g_state[2].control_q[13]$_DFF_PN0_/D
  handoff_gds: notch (2145.6,2143.26;3079,3079) holds no drawn shape, and 346869 fill tiles

The timing of each mode at each corner ran at 19:37 and the IR drop at
workload power at 20:10, once the power check of so15 had written the
power of each instance (``make mode-reports``, run mr06)::

  func slow_1p08V_125C setup worst    1.011 ns  at u_core.u_deskew.u_reader.rd_boundary_mfi[1]$_DFFE_PN0P_/RESET_B
  func fast_1p32V_m40C hold  worst    0.139 ns  at u_core.u_gfp_sink.g_state[2].control_q[13]$_DFF_PN0_/D
  shift slow_1p08V_125C setup worst    1.832 ns  at u_core.u_lcas.u_source.visit_sq[1]$_DFF_P_/D
  capture slow_1p08V_125C setup worst   13.383 ns  at u_core.u_posphy_rx.abort[0]$_DFFE_PN0P_/D
  ir_workload: workload power 97.63 mW in the core, 291 pads left out
  ir_workload: VDD worst drop 10.53 mV (0.88 %) at 1.25 x 97.63 mW, limit 2.0 %, PASS
  ir_workload: VSS worst drop 11.22 mV (0.94 %) at 1.25 x 97.63 mW, limit 2.0 %, PASS

These figures equal those of mr05 on the so14 database, and the mode
reports read the kit's Liberty (revision 0.1.4).

The drop map of VSS at 1.25 times workload power, drawn by
``scripts/drop_map.py`` in that run, is shown below.

.. image:: mr06_workload_VSS.png
   :width: 400
   :alt: VSS drop at 1.25 times workload power

Unchecked
=========

- The run was made without the release bars (``SIGNOFF_FLAGS=--release``),
  so it is not a release run.
- The final layout keeps ``rebuffer6617``, whose output drives nothing.
