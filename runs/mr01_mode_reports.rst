==============================================
mr01: reports for each mode on the so07 layout
==============================================

``make handoff`` and ``make mode-reports`` ran in the clone of so07, on its
routed database and on the parasitics of its sign-off run
(``PARASITICS_DIR=build/signoff/full POWER_DIR=build/signoff/full``). The
mode reports time each mode at each corner in a session of its own, with the
kit's standard cell Liberty (revision 0.1.4), and solve the static drop of
both rails with the ten core supply pads as the only sources.

The first attempt stopped at the IR drop of the workload::

  Error: ir_workload.tcl, 41 no instance or total_mw column in .../power/instances.tsv: instance cell internal_w switching_w leakage_w total_w

The sign-off command lists each instance's power in watts, under
``total_w``, and the script read a column in milliwatts that no run had
given it, because the workload IR had never been run at four groups. The
script now reads ``total_w`` and converts it (fdef25c). The
summary of the second attempt says that the clone differed from 80716f8 in
that script alone (and in the renewed ``runs/signoff.csv``).

Timing
======

The worst slack of each mode and corner is listed below, from the summary.

=======  ================  ============  ===========  ==========================================
Mode     Corner            Setup (ns)    Hold (ns)    Worst hold at
=======  ================  ============  ===========  ==========================================
func     slow_1p08V_125C   +0.729        +0.413       deskew bank 1 macro, A_BM[39]
func     typ_1p20V_25C     +3.733        +0.204       deskew bank 2 macro, A_BIST_REN
func     fast_1p32V_m40C   +5.328        +0.069       deskew bank 2 macro, A_BIST_REN
shift    slow_1p08V_125C   +1.310        +0.428       scan input of a GFP sink history flop
shift    typ_1p20V_25C     +4.314        +0.243       scan input of a source capture flop
shift    fast_1p32V_m40C   +5.909        +0.118       scan input of a source capture flop
capture  slow_1p08V_125C   +13.532       +0.428       scan input of a GFP sink history flop
capture  typ_1p20V_25C     +15.336       +0.241       deskew reader hit index
capture  fast_1p32V_m40C   +16.351       +0.098       LCAS sink applied CTRL
=======  ================  ============  ===========  ==========================================

No endpoint fails in any mode or corner. The sign-off command, with the
platform's Liberty (revision 0.1.3), gives +0.862 ns setup and +0.101 ns hold
on the same layout (record so07).

IR drop
=======

The drop at 1.25 times each power is listed below::

  ir_shift: VDD worst drop 7.13 mV (0.59 %) at 1.25 x 37.44 mW, limit 2.0 %, PASS
  ir_shift: VSS worst drop 10.52 mV (0.88 %) at 1.25 x 37.44 mW, limit 2.0 %, PASS
  ir_workload: workload power 88.50 mW in the core, 293 pads left out
  ir_workload: VDD worst drop 8.55 mV (0.71 %) at 1.25 x 88.50 mW, limit 2.0 %, PASS
  ir_workload: VDD worst pin of _073314_ at 1183.2 2325.1 um, 269229 pins
  ir_workload: VSS worst drop 11.30 mV (0.94 %) at 1.25 x 88.50 mW, limit 2.0 %, PASS
  ir_workload: VSS worst pin of clkbuf_5_9_0__001174_ at 2496.7 1557.0 um, 269215 pins

The core power of the workload (88.50 mW) is the sign-off power check's
99.54 mW less the 11.04 mW of the pad cells. The drop maps of VSS, the worse
rail in both cases, are kept beside this record (``mr01_shift_VSS.png`` and
``mr01_workload_VSS.png``, blue 0 to red at the worst drop, 10 um a pixel).
In shift the worst VSS drop lies in the west arm between the two west supply
pairs; at workload power it lies in the east part of the south arm, between
the deskew banks and the east supply pair.

Not run
=======

Capture power and its drop are not analysed.
