=====================================================
so14: whole run on the layout of the V5 mend, stopped
=====================================================

Run so14 is ``make signoff THREADS=6 SIGNOFF_JOBS=11`` on a clean clone of
e078db0 with empty build and home folders, on 15 cores. e078db0 holds the
RTL of a627b52 (the fixes of review rows D31 to D39, the last one of D35
among them) and the sign-off configuration without the long runs, which
``make signoff`` now runs through ``make scenarios`` beside the sign-off
command. The flow ran from 10:42 to 11:03, the project's own checks to
11:04, and the sign-off command and the long runs from 11:04. The run was
stopped at 12:59, before gate simulation, mutants, DRC, power, IR drop,
rtl, goals and record had ended, because its mutant check would not have
ended within the session and the machine was needed to measure the checks
of CI on the final testbench (run cf14). It gave no verdict. DRC, power, IR
drop, routing, macros, rtl and goals were then run apart on the same build
(run so14b).

Result
======

The project's own checks passed::

  RESET X CHECK PASS (RTL, synthesized and final netlists)
  SCAN SHIFT PASS in 165 s (45,216 scan-out bits compared, 0 errors)
  check shift_groups: PASS (3767, 3767, 3767 and 3766 of 15,067)
  ir_shift: VDD worst drop 13.41 mV (1.12 %) at 1.25 x 39.75 mW, limit 2.0 %, PASS
  ir_shift: VSS worst drop 9.86 mV (0.82 %) at 1.25 x 39.75 mW, limit 2.0 %, PASS
  check shift_skew: PASS worst group spread 0.124 ns, limit 0.60 ns, 4 groups
  check hold_buffers: PASS 5.93 % of cell area, limit 10.0 %

The floorplan check, the constraint check of the global placement log and
the flow's equivalence check (exit 0) passed on the same build afterwards
(52.0% planned, 53.3% placed, 254 functional clock gates).

The sign-off command's checks that ended before the stop::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  structure    6 of 6 items passed, 96 s
  PASS  placement    3 of 3 items passed, 114 s
  PASS  antenna      1 of 1 items passed, 171 s
  PASS  crossings    12 of 12 items passed, 445 s
  PASS  equiv        6 of 6 items passed, 475 s
  PASS  parasitics   3 of 3 items passed, 687 s
  PASS  electrical   28 of 28 items passed, 692 s
  PASS  corners      15 of 15 items passed, 699 s
  PASS  slack        51 of 51 items passed, 700 s
  PASS  grid         11 of 11 items passed, 1008 s
  PASS  exceptions   3 of 3 items passed, 2130 s
  PASS  clocks       27 of 27 items passed, 2131 s
  PASS  constrained  26 of 26 items passed, 2131 s
  PASS  sdc          34 of 34 items passed, 2132 s
  PASS  coverage     3 of 3 items passed, 4123 s
  PASS  lvs          26 of 26 items passed, 4227 s

The long runs passed beside them::

  scenario realign: BENCH PASS in 819 s
  scenario receive_resets: BENCH PASS in 921 s
  scenario sink_changes: BENCH PASS in 940 s
  scenario lcas_source: BENCH PASS in 2004 s

Gate simulation had passed spi, bist and workload from all ones and three
random starts on both netlists, narrow from all four starts on the
synthesized netlist and two on the final one, and lcas from all ones and
two random starts and rsack from all ones on the synthesized netlist. The
other starts of narrow, lcas and rsack were running at the stop.

The worst setup path is the recovery check of the CORE reset synchronizer
at a deskew reader register (+1.108 ns, func, slow corner), and the worst
path between registers is in the LCAS sink (``eval_group[1]`` to
``apply_complete``, +1.240 ns). The worst hold is +0.153 ns at the fast
corner, inside the memory BIST comparators of the deskew banks. The global
route ended with 3,009 tracks of overflow on 37 short edges, against 1,818
in fl5, and the detailed router left no violation.

=============================  =====================  ======================
Figure                         so13                   so14
=============================  =====================  ======================
synthesized cells              63,528 (fl5)           63,561
worst setup, all modes         +1.144 ns              +1.108 ns
worst hold, all modes          +0.142 ns              +0.153 ns
hold buffers                   4.58%                  5.93%
scan flops                     15,067                 15,067
shift skew                     0.130 ns               0.124 ns
IR at 1.25 x shift power       0.87%, 0.66%           1.12%, 0.82%
=============================  =====================  ======================

Checks run apart (so14b)
========================

``signoff run --only drc,power,ir,routing,macros,rtl,goals -j 3`` on the so14
build, from 13:00, beside run cf14::

  PASS  macros       15 of 15 items passed, 212 s
  PASS  routing      6 of 6 items passed, 7074 s
  PASS  drc          3 of 3 items passed, 7405 s
  PASS  rtl          7 of 7 items passed, 7633 s

Power, IR drop and goals had not ended at the stop, because the workload's
simulation on the final netlist for its activity was still running.

Hand-off views (ho14)
=====================

``make handoff`` ran on the so14 database from 11:03 to 11:28 with its own
extraction by the sign-off command, and every view was read back::

  handoff_read model slow_1p08V_125C: macro 3400.0 x 3400.0 um, 80 pins, 72 setup and 72 hold paths through the model
  handoff_read netlist: 286301 instances, 80 ports, 15067 scan flops of the description found
  handoff_read parasitics slow_1p08V_125C: 80 pad nets without wires, worst setup slack 1.013 ns at u_core.u_deskew.u_reader.rd_boundary_mfi[1]$_DFFE_PN0P_/RESET_B
  handoff_read parasitics fast_1p32V_m40C: 80 pad nets without wires, worst hold slack 0.140 ns at u_core.u_gfp_sink.g_state[2].control_q[13]$_DFF_PN0_/D
  handoff_read parasitics fast_1p32V_m40C: 1 drivers with no load and no wire: rebuffer6617/Y
  handoff_gds: notch (2145.6,2143.26;3079,3079) holds no drawn shape, and 346869 fill tiles

Timing repair left one buffer whose output drives nothing (``rebuffer6617``),
where fl5 had none.

Unchecked
=========

- Gate simulation of lcas and rsack on the final netlist, narrow from two
  starts on it, the mutant check and the record were not ended in so14, and
  so14 has no verdict. Power, IR drop at workload power and goals did not
  end in so14b either.
- The testbench of e078db0 still has the power-up of review row D40; the
  long run realign_v5 and the new power-up came after it (record tb03).
