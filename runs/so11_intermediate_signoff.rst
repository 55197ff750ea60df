=======================================================
so11: whole sign-off of an intermediate tree, stopped
=======================================================

Run so11 is ``make signoff THREADS=4 SIGNOFF_JOBS=10`` on a clean clone of
e3ac3e4 in the project's home, with empty build and home folders, started at
01:02. That tree holds the fixes of review rows D28 and D30, the new bench
checks and rsack among the design's own runs, but not the fixes of D29, and
its core keeps 60 um from the pad ring in a die of 3,420 um. It was first
started with ``SIGNOFF_FLAGS=--release``, which the command refused after the
flow and the own checks::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run therefore needs a whole run with ``--record`` before it. The
sign-off command was then run with ``--record`` alone on the same build from
01:19. The run was stopped at the end of the session, with mutants and gate
simulation still running.

Result
======

The project's own checks passed::

  RESET X CHECK PASS (RTL, synthesized and placed netlists)
  SCAN SHIFT PASS in 84 s
  check shift_groups: PASS (3550 scan flops in each group)
  ir_shift: VDD worst drop 5.67 mV (0.47 %) at 1.25 x 36.56 mW, limit 2.0 %, PASS
  ir_shift: VSS worst drop 9.87 mV (0.82 %) at 1.25 x 36.56 mW, limit 2.0 %, PASS
  check shift_skew: PASS worst group spread 0.134 ns, limit 0.60 ns, 4 groups
  check hold_buffers: PASS 5.05 % of cell area, limit 10.0 %

Every check of the sign-off command that ended passed: lock, design, size,
structure, antenna, equiv, placement, crossings, grid, parasitics,
electrical (28 of 28), slack (51 of 51), corners, bench (11 of 11),
constrained, clocks, exceptions, sdc, routing, lvs (26 of 26), coverage, rtl
(7 of 7), macros, power, ir and drc (3 of 3). Its figures were not written, because the
command writes them at the end.

The gate simulation runs that had ended are listed below, each as its
verdict and wall time from all ones and from seeds 1 to 3.

============  =========  ==============  ==============  ==============  ==============
Netlist       Run        all ones        seed 1          seed 2          seed 3
============  =========  ==============  ==============  ==============  ==============
synthesized   spi        PASS 14 s       PASS 15 s       PASS 14 s       PASS 14 s
synthesized   bist       PASS 3 s        PASS 2 s        PASS 1 s        PASS 2 s
synthesized   workload   PASS 251 s      PASS 285 s      PASS 237 s      PASS 321 s
synthesized   narrow     PASS 329 s      PASS 279 s      PASS 287 s      PASS 355 s
synthesized   lcas       PASS 1261 s     PASS 1269 s     PASS 1265 s     PASS 1265 s
synthesized   rsack      PASS 1334 s     PASS 1230 s     PASS 1211 s     PASS 1120 s
final         spi        PASS 100 s      PASS 92 s       PASS 103 s      PASS 92 s
final         bist       PASS 10 s       PASS 10 s       PASS 10 s       PASS 10 s
final         workload   PASS 1739 s     PASS 2000 s     PASS 1944 s     PASS 1847 s
final         narrow     PASS 1845 s     PASS 2223 s     PASS 1797 s     PASS 1875 s
final         lcas       not ended       PASS 8283 s     not ended       not ended
final         rsack      not ended       not ended       not ended       not ended
============  =========  ==============  ==============  ==============  ==============

Not checked
===========

Mutants and the rest of gate simulation did not end. The tree lacks the
fixes of D29, so the run does not stand for the present RTL.
