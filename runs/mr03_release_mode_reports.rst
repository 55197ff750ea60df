===================================================
mr03: mode reports and hand-off of release 1.1
===================================================

``make mode-reports PARASITICS_DIR=build/signoff/full
POWER_DIR=build/signoff/full`` ran in the clone of so12 on its routed
database, its parasitics and the power of its sign-off run. The summary
names bd3e05e with a clean tree. ``make handoff`` with the same settings ran
on the same build from a clone of 1088607, whose only change after bd3e05e
is the read-back of the SPEF, and its manifest names that commit.

Timing
======

The worst slack of each mode and corner is listed below, from the summary.
The mode reports read the kit's standard cell Liberty (revision 0.1.4).

=======  ================  ============  ===========
Mode     Corner            Setup (ns)    Hold (ns)
=======  ================  ============  ===========
func     slow_1p08V_125C   +0.927        +0.352
func     typ_1p20V_25C     +3.843        +0.245
func     fast_1p32V_m40C   +5.367        +0.141
shift    slow_1p08V_125C   +1.577        +0.390
shift    typ_1p20V_25C     +4.361        +0.246
shift    fast_1p32V_m40C   +5.789        +0.141
capture  slow_1p08V_125C   +11.031       +0.390
capture  typ_1p20V_25C     +13.836       +0.246
capture  fast_1p32V_m40C   +15.368       +0.141
=======  ================  ============  ===========

The sign-off command, with the platform's Liberty (revision 0.1.3), gives
+1.104 ns and +0.146 ns on the same layout (so12).

IR drop
=======

The drop at 1.25 times each power is listed below::

  ir_shift: VDD worst drop 10.38 mV (0.86 %) at 1.25 x 39.08 mW, limit 2.0 %, PASS
  ir_shift: VSS worst drop 6.84 mV (0.57 %) at 1.25 x 39.08 mW, limit 2.0 %, PASS
  ir_workload: VDD worst drop 10.06 mV (0.84 %) at 1.25 x 96.15 mW, limit 2.0 %, PASS
  ir_workload: VSS worst drop 10.43 mV (0.87 %) at 1.25 x 96.15 mW, limit 2.0 %, PASS

The maps of the worse rail of each case, drawn by ``make mode-reports``, are
kept beside this record (``mr03_shift_VDD.png`` and
``mr03_workload_VSS.png``).

Hand-off
========

The first ``make handoff`` on the so12 database, with the scripts of
bd3e05e, stopped at the read-back of the slow corner's SPEF::

  Error: handoff_read.tcl, 235 handoff_read parasitics: 3 drivers without parasitics, first unannotated _055812_/Y

The three drivers (``_055812_/Y``, ``rebuffer7614/Y`` and
``rebuffer7627/Y``) drive nets without a load, which timing repair left
behind, so the extractor writes no parasitics for them. The read-back now
lists such drivers apart and still fails on a driver with a load and no
parasitics: with five loaded nets cut from the SPEF it stopped with "5
drivers without parasitics". The build of 1088607 then read back every view::

  handoff_read model slow_1p08V_125C: macro 3400.0 x 3400.0 um, 80 pins, 72 setup and 72 hold paths through the model
  handoff_read parasitics slow_1p08V_125C: 3 drivers with no load and no wire: _055812_/Y rebuffer7614/Y rebuffer7627/Y
  handoff_read parasitics slow_1p08V_125C: 80 pad nets without wires, worst setup slack 0.927 ns at u_core.u_lcas.u_sink.eval_end_sq[4]$_DFFE_PP_/D
  handoff_read sdc shift: clocks scan_clk, scan_group0, scan_group1, scan_group2, scan_group3, 1001 STA-1551 messages of pins that are no endpoint
  handoff_read netlist: 282627 instances, 80 ports, 15041 scan flops of the description found
  handoff_gds: notch (2145.12,2143.26;3079,3079) holds no drawn shape, and 347066 fill tiles
  handoff_read scan: 8 chains of 15041 flops in the DEF, in the order of the table

The typical and fast models and parasitics, the func and capture SDC, the
GDS fill count and the scan table were read back as well.

Not checked
===========

Capture power is not analysed. The three cells without a load stay in the
layout.
