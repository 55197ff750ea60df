=====================================================
syn02: reworked units and the group count
=====================================================

After the units were reworked for area (commit 30d1b6e), the whole chip was
synthesized again at the slow corner, once with the planned eight groups and
once with four, the smallest count that the requirements accept.

Result
======

The reworked RTL is half the size of syn01. Four groups save another 15%, and
both settings stay about twice the planned 32,000 cells.

The counts for each group count are listed below (synthesis of the same RTL,
functional constraints, registers kept).

==========  ========  ==========  ==============  ===========================
NUM_GROUPS  Cells     Registers   Area (um2)      Estimated setup (slow)
==========  ========  ==========  ==============  ===========================
8           65,732    17,193      4,636,063       missed by 0.84 ns
4           56,008    14,143      not recorded    not recorded
==========  ========  ==========  ==============  ===========================

The area includes the 100 pads and the 14 macros. The worst estimated path
runs from the ``rst_n`` pad through the test-mode reset bypass to a reset
pin in POS-PHY transmit, which is bounded by the crossing limit of one
``core_clk`` period and is buffered in layout.

Decision
========

The group count stays at eight for this pass. Four groups come nearest the
planned size, but the workload and the LCAS runs of the testbench are built on
eight fixed groups, and neither count reaches the plan. The choice is open
until the remaining area work is done.
