==============================================
syn01: first synthesis of the whole chip
==============================================

The first synthesis of the integrated RTL (commit 44fbd10 with the LCAS
controller's port list applied to the core) ran at the slow corner against the
functional constraints, with registers kept and scan flops left for the scan
stage.

Result
======

The netlist came out four times larger than the plan, and setup was short by
an estimate of 0.53 ns.

The counts by unit were read from the flat netlist (registers carry the unit
in their names) and from synthesis of each unit alone.

=================  ===========  ===========
Unit               Cells alone  Registers
=================  ===========  ===========
vcat_lcas          67,569       7,210
vcat_gfp_source    19,138       4,418
vcat_deskew        15,716       4,010
vcat_gfp_sink      12,808       2,647
vcat_posphy_rx      8,047       1,814
vcat_k4             8,817       1,549
whole chip         139,756      22,623
=================  ===========  ===========

Diagnosis
=========

The LCAS controller held per-member lookups of group state (8:1) and 63:1
multiplexers in every member's logic. The data path units kept parallel state
and engines for every group (scramblers, CRCs, prefetch buffers of 1,280 flops
in POS-PHY receive) where one engine shared over the groups serves, since a
group's byte arrives at most once per slot.

Fix
===

Each unit is reworked for area: a member scan in LCAS in place of the parallel
lookups, one shared engine over the groups in the sink and source, and a smaller
receive buffer. The group count stays at 8 until the reworked units are counted.
