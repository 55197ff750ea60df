=============================================
fl4: first layout of the RTL with D28 to D30
=============================================

Run fl4 is ``make gds`` and ``make checks`` with four threads on a clean
clone of 3f16f6c, with empty build and home folders, followed by
``make check-floorplan``. It is the first layout of the RTL with the fixes
of review rows D28, D29 and D30.

Cause
=====

The fixes add 4,768 synthesized cells (58,636 in so10, 63,404 here) and 854
scan flops. A trial floorplan of this netlist with the earlier clearance of
60 um between the pad ring and the core sized the L at 52% to a core side of
2,671 um, which needs a die of 3,440 um::

  set die_side     3440.000
  set cell_count   63290.000

That die, 11,833,600 um2, is above the specification's limit of 11,696,400
um2.

Fix
===

3c3f2d4 lets the core keep 40 um from the pad ring. The clearance holds the
core ring, 16.5 um wide with its offset, and the turn of the pad wires into
the core (specification section 14.2). The die then follows from the pad
ring and the east pads that must face the core::

  floorplan: die 3400 um (pad ring alone 3360 um, pad pitch 81 um), core 2671.20 x 2672.46 um, notch from (2145.12, 2143.26)
  floorplan: 63290 cells of 1178781 um2 (+218352 scan), macros 1901206 um2, L 6344367 um2, utilization 52.0%

Result
======

The project's own checks on the final netlist and the placed design gave::

  RESET X CHECK PASS (RTL, synthesized and placed netlists)
  SCAN SHIFT PASS in 210 s, 45144 scan-out bits compared, 0 errors
  check shift_groups: PASS (3761, 3760, 3760 and 3760 of 15041 scan flops)
  ir_shift: VDD worst drop 10.38 mV (0.86 %) at 1.25 x 39.08 mW, limit 2.0 %, PASS
  ir_shift: VSS worst drop 6.84 mV (0.57 %) at 1.25 x 39.08 mW, limit 2.0 %, PASS
  check shift_skew: PASS worst group spread 0.113 ns, limit 0.60 ns, 4 groups
  check hold_buffers: PASS 5.25 % of cell area, limit 10.0 %
  check utilization_placed: PASS placed 53.2% of the L
  PASS: all checks met

The flow's ECO report after the ECO, with the kit's Liberty 0.1.4, is listed
below against so10's.

=====================  ===============  ===============
Worst slack            so10 flow        fl4 flow
=====================  ===============  ===============
func setup, slow       +1.170 ns        +1.000 ns
func hold, fast        +0.139 ns        +0.141 ns
=====================  ===============  ===============

The detailed router left no violation, and global route overflowed 1,901
tracks on the flow's reduced capacities (so10: 12,951).

Not checked
===========

Run fl4 went on with the sign-off command's layout and timing checks on the
same build (``signoff run --only`` with four jobs). Every check that ended
passed::

  PASS  size         2 of 2 items passed, 15 s
  PASS  placement    3 of 3 items passed, 70 s
  PASS  structure    6 of 6 items passed, 93 s
  PASS  antenna      1 of 1 items passed, 221 s
  PASS  crossings    12 of 12 items passed, 292 s
  PASS  grid         11 of 11 items passed, 295 s
  PASS  equiv        6 of 6 items passed, 311 s
  PASS  parasitics   3 of 3 items passed, 482 s
  PASS  electrical   28 of 28 items passed, 484 s
  PASS  corners      15 of 15 items passed, 493 s
  PASS  slack        51 of 51 items passed, 494 s
  PASS  exceptions   3 of 3 items passed, 1051 s
  PASS  clocks       27 of 27 items passed, 1051 s
  PASS  constrained  26 of 26 items passed, 1051 s
  PASS  sdc          34 of 34 items passed, 1055 s
  PASS  macros       15 of 15 items passed, 1070 s
  PASS  routing      6 of 6 items passed, 1071 s

DRC, LVS, power, IR and the goals had not ended after 25 minutes. The run was
stopped then, to give its cores to the CI checks of the same tree, so the GDS
of the 3,400 um die has not been through DRC or LVS. The worst slack figures
of this run were not written, because the command writes them only at the end.
Gate simulation, coverage and mutants were not part of fl4.
