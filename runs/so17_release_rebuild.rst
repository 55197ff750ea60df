==========================================
so17: release run of df3c7bd, not finished
==========================================

Run so17 is ``make signoff SIGNOFF_FLAGS=--release THREADS=6
SIGNOFF_JOBS=11`` on a clean clone of df3c7bd with empty build and home
folders, on 15 cores. df3c7bd holds the RTL, testbench, constraints and flow
of release 1.2 and differs from it only in documents. The flow ran from 17:11
to 17:29, the project's own checks to 17:32, and the sign-off command from
17:32. At 22:38, when this record was written, the command was still in
its gate simulation and mutant check. The end of the working session stops
the run, so it gives no verdict. For part of its first 40 minutes two to four simulation runs of
probe pr01 ran beside it.

Result
======

The flow and the project's own checks gave the figures of so16::

  RESET X CHECK PASS (RTL, synthesized and final netlists)
  SCAN SHIFT PASS in 218 s
  check shift_groups: PASS (3767, 3767, 3767 and 3766 of 15,067)
  ir_shift: VDD worst drop 13.41 mV (1.12 %) at 1.25 x 39.75 mW, limit 2.0 %, PASS
  ir_shift: VSS worst drop 9.86 mV (0.82 %) at 1.25 x 39.75 mW, limit 2.0 %, PASS
  check shift_skew: PASS worst group spread 0.124 ns, limit 0.60 ns, 4 groups
  check hold_buffers: PASS 5.93 % of cell area, limit 10.0 %

The long runs passed beside the sign-off command::

  scenario realign_v5: BENCH PASS in 225 s
  scenario realign: BENCH PASS in 553 s
  scenario receive_resets: BENCH PASS in 644 s
  scenario sink_changes: BENCH PASS in 685 s
  scenario lcas_source: BENCH PASS in 1653 s

The checks of the sign-off command that had ended when the run was stopped
are listed below. None failed::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 19 s
  PASS  placement    3 of 3 items passed, 68 s
  PASS  structure    6 of 6 items passed, 92 s
  PASS  antenna      1 of 1 items passed, 137 s
  PASS  crossings    12 of 12 items passed, 216 s
  PASS  equiv        6 of 6 items passed, 220 s
  PASS  grid         11 of 11 items passed, 302 s
  PASS  parasitics   3 of 3 items passed, 931 s
  PASS  electrical   28 of 28 items passed, 938 s
  PASS  slack        51 of 51 items passed, 966 s
  PASS  corners      15 of 15 items passed, 971 s
  PASS  bench        11 of 11 items passed, 1874 s
  PASS  routing      6 of 6 items passed, 3931 s
  PASS  drc          3 of 3 items passed, 4101 s
  PASS  exceptions   3 of 3 items passed, 5990 s
  PASS  constrained  26 of 26 items passed, 5991 s
  PASS  clocks       27 of 27 items passed, 5991 s
  PASS  sdc          34 of 34 items passed, 5991 s
  PASS  lvs          26 of 26 items passed, 6408 s
  PASS  coverage     3 of 3 items passed, 6408 s
  PASS  macros       15 of 15 items passed, 9629 s
  PASS  power        5 of 5 items passed, 12073 s
  PASS  ir           2 of 2 items passed, 12986 s
  PASS  rtl          7 of 7 items passed, 13843 s

The worst setup slack of the func mode at the slow corner was +1.1075 ns,
and the IR check's logs give a worst drop at workload power of 5.24 mV on
VDD and 4.98 mV on VSS (0.437% and 0.415% of 1.2 V), as in so16. The bench
check noted that the six runs of the design description took 2,623 s on the
RTL, against 1,867 s in so16. Most checks took 1.1 to 2.1 times as long as in
so16 (power ended at 12,073 s against 7,369 s), so gate simulation and the
mutant check, which ended at 14,192 s and 15,515 s in so16, could not end
within the session.

Hand-off views (ho17) and mode reports (mr07)
=============================================

``make handoff THREADS=4 PARASITICS_DIR=build/signoff/full`` ran on the so17
build from 18:09 to 18:13, with the parasitics of so17's own sign-off run,
and every view was read back with the lines that ho15 gave, among them::

  handoff_read netlist: 286301 instances, 80 ports, 15067 scan flops of the description found
  handoff_read parasitics fast_1p32V_m40C: 1 drivers with no load and no wire: rebuffer6617/Y
  handoff_read parasitics fast_1p32V_m40C: 80 pad nets without wires, worst hold slack 0.140 ns at u_core.u_gfp_sink.g_state[2].control_q[13]$_DFF_PN0_/D
  handoff_gds: notch (2145.6,2143.26;3079,3079) holds no drawn shape, and 346869 fill tiles

``make mode-reports THREADS=4 PARASITICS_DIR=build/signoff/full
POWER_DIR=build/signoff/full`` ran at 21:09, once the power check of so17
had passed, and gave the figures of mr06::

  func slow_1p08V_125C setup worst    1.011 ns  at u_core.u_deskew.u_reader.rd_boundary_mfi[1]$_DFFE_PN0P_/RESET_B
  func fast_1p32V_m40C hold  worst    0.139 ns  at u_core.u_gfp_sink.g_state[2].control_q[13]$_DFF_PN0_/D
  shift slow_1p08V_125C setup worst    1.832 ns  at u_core.u_lcas.u_source.visit_sq[1]$_DFF_P_/D
  capture slow_1p08V_125C setup worst   13.383 ns  at u_core.u_posphy_rx.abort[0]$_DFFE_PN0P_/D
  ir_workload: workload power 97.63 mW in the core, 291 pads left out
  ir_workload: VDD worst drop 10.53 mV (0.88 %) at 1.25 x 97.63 mW, limit 2.0 %, PASS
  ir_workload: VSS worst drop 11.22 mV (0.94 %) at 1.25 x 97.63 mW, limit 2.0 %, PASS

The hand-off manifest and the mode-report summary both name commit df3c7bd. The so15 build is no longer
on the machine, so the layout was compared with so15's by these figures and
read-back lines, not byte for byte.

Unchecked
=========

- Not ended at 22:38: gatesim, mutants, goals and record. The run therefore
  gives no verdict, and the release stays signed off by so16.
- The final layout keeps ``rebuffer6617``, whose output drives nothing.
