==================================================
cts01: clock trees built in the capture mode
==================================================

The clock trees were built on the placed design of pl05, with each SRAM's
clock pins given a latency of -0.8 ns that the tree builder turns into skew.

Functional constraints
======================

The first tree was built with the functional constraints. Groups 1 to 3 came
out within 0.13 ns, but group 0 spread over 1.70 ns, because its LINE and
SPI flops hang on their own pad clocks there, ahead of the test clock muxes.
In shift, those flops are clocked from group 0 through the muxes, so their
early branch would be skew within the group.

Capture constraints
===================

The tree is now built with the capture constraints, in which every flop hangs
on the core_clk pad through its group gate, and timing is repaired
afterwards with the functional constraints at both corners. The figures
below are from the placed estimate of parasitics.

==================  ==========================  ================
Figure              Result                      Target
==================  ==========================  ================
Setup WNS, slow     +1.006 ns                   0
Setup WNS, fast     +4.968 ns                   0
Hold WNS, slow      +0.101 ns                   0
Hold WNS, fast      +0.100 ns                   0
Group spread        0.102 to 0.137 ns           0.6 ns
SRAM clock lead     0.795 to 0.870 ns           about 0.8 ns
Hold buffers        1,778 cells, 1.1% of area   under 10%
==================  ==========================  ================

The tree has 4,120 buffers and a latency of 2.2 to 3.1 ns. The lead of the
context SRAM is not measured, because its registers are not named under its
wrapper.

Global route
============

Global route after the tree (gr01) overflowed by 3,911 tracks, with 0.2% of
the die over capacity. With parasitics from the global route, setup kept
+0.478 ns, and hold failed by 0.016 ns (slow) and 0.157 ns (fast), at an
SRAM BIST address pin and a deskew reader register. Hold repair after global
route has not been written yet, nor has detailed routing.
