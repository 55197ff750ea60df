==================================================
ho1: hand-off views of a four-group trial build
==================================================

Run ho1 built the flow to the filled GDS in ``/var/cache/vcat/handoff/flow``
(``make gds THREADS=4``) from commit 4750da6 with two local changes:
``NUM_GROUPS`` = 4 in ``rtl/vcat_pkg.sv`` and a target utilization of 49% in
``flow/settings.tcl``. The hand-off views and the mode reports were then
built from that layout by the scripts of this branch (``make handoff`` and
``make mode-reports``), with the parasitics of
``signoff run --only parasitics`` on the same DEF. The figures below are
those of a trial and will be replaced by the final run's.

Floorplan at four groups
========================

At 52% the macro stage stopped::

  Error: macros.tcl, 82 north band of 153 um or corridor of 62 um too narrow:
  the core is too small for the macros

Four groups synthesize to 59,695 cells against 69,209 at eight (so04), so
the core derived from the cell area shrinks to 2,643 um, while the 14 macros
and their channels keep their size. The corridor between the deskew block
and the source buffers needs 120 um. The trial therefore ran at 49%, which
gave a core of 2,722.56 x 2,721.60 um and a die of 3,500 um (pad pitch
84 um). The floorplan for four groups at the specification's 52% is still to
be settled.

Flow
====

The flow from the floorplan to the filled GDS took 710 s, of which the fill
took 9 minutes. The ECO stage's own report gives the lines below (flow
extraction, one RC model).

==============  ==============  ==============
Mode, corner    Setup (ns)      Hold (ns)
==============  ==============  ==============
func slow       +0.815          +0.188
func fast       +5.245          +0.132
shift slow      +1.396          +0.369
shift fast      +5.826          +0.132
capture slow    +13.704         +0.369
capture fast    +16.288         +0.132
==============  ==============  ==============

The ECO added 2,496 hold buffers (7,291 in all, 4.52% of the cell area of
1,552,720 um2), the router reported no violation and no antenna net, and 33
pins stayed over their slew and load limits. Scan stitching made 8 chains of
1,788 and 1,789 flops (14,308 scan flops, 3,577 a group). The scan shift
simulation of the placed netlist (``make check-scan``) passed in 13 s::

  scan: captured state taken, 1716 flops unknown
  scan: 42936 scan-out bits compared, 0 errors

Hand-off
========

``signoff run --only parasitics`` took 206 s, and ``make handoff`` then took
141 s into an empty hand-off folder (commit cb98e09 with the two local
changes). Every view was read back::

  handoff_read model slow_1p08V_125C: macro 3500.0 x 3500.0 um, 80 pins, 72 setup and 72 hold paths through the model
  handoff_read parasitics slow_1p08V_125C: 80 pad nets without wires, worst setup slack 0.324 ns at u_core.u_lcas.u_sink.sink_active[3]$_DFFE_PN0P_/D
  handoff_read netlist: 298455 instances, 80 ports, 14308 scan flops of the description found
  handoff_gds: notch (2203.68,2203.74;3179,3179) holds no drawn shape, and 378582 fill tiles
  handoff_scan table read by scripts/scan_chains.py: 8 chains, 14308 flops
  handoff_read scan: 8 chains of 14308 flops in the DEF, in the order of the table

The SPEF leaves 80 nets unannotated, those from the signal ports to their
pad cells, which join the bond pads by abutment and have no wire. The
read-back accepts those and no other.

Each read-back was seen to fail once on a bad input, as listed below.

===========================================  ==========================================================
Bad input                                    Message
===========================================  ==========================================================
slow model without ``spi_miso``              handoff_read model: LEF and Liberty pins differ
slow SPEF cut in half                        STA-1670 syntax error
slow SPEF without one net (D_NET 1000)       1 drivers without parasitics, first
                                             ``u_core.u_gfp_source.u_buffers.g_buffer[2]...A_DOUT[10]``
two flops swapped in the scan DEF            handoff_read scan: chain0 differs from the table
two flops swapped in ``chains.txt``          chain 0: traced order differs from chains.txt
``drop_data[0]`` slot moved by 1 um          west slot 4 (drop_data[0]) has 0 placed pads
unfilled GDS                                 handoff_gds: no fill on Activ (1/22)
``set_driving_cell`` in the common SDC       ... sets a driving cell, which the timing model would
                                             count into every arc
===========================================  ==========================================================

The first GDS read-back with the notch check passed on a bad notch box. The
cause was that KLayout ends a script that raises ``SystemExit`` with status 0
and prints nothing. The read-back now exits by ``sys.exit(1)``, and then
failed as it should on shapes of the pad ring's corner cell, whose wells
reach 0.6 um beyond its outline, so the box stops 1 um short of the ring.
``scripts/metal_fill.py`` raises ``SystemExit`` in the same way when it finds
no seal ring, and so would end with status 0 without writing its GDS.

Mode reports
============

The worst slack of each mode and corner, on the final database with the
sign-off extraction of each corner (maximum RC at slow, minimum at fast), is
listed below. No endpoint fails, and TNS is 0 everywhere.

========  ================  ==========  =========
Mode      Corner            Setup (ns)  Hold (ns)
========  ================  ==========  =========
func      slow_1p08V_125C   +0.323      +0.386
func      typ_1p20V_25C     +3.636      +0.230
func      fast_1p32V_m40C   +5.294      +0.097
shift     slow_1p08V_125C   +0.904      +0.386
shift     typ_1p20V_25C     +4.217      +0.230
shift     fast_1p32V_m40C   +5.948      +0.124
capture   slow_1p08V_125C   +13.803     +0.386
capture   typ_1p20V_25C     +15.464     +0.230
capture   fast_1p32V_m40C   +16.406     +0.097
========  ================  ==========  =========

The worst setup path runs from ``u_core.u_lcas.member_sink_enable[3]`` to
``u_core.u_lcas.u_sink.sink_active[3]``. It has +0.815 ns with the flow's
extraction and +0.323 ns with the sign-off extraction at maximum RC, so the
ECO margin of 0.5 ns was nearly all used. The only untimed port in func is
``test_mode``. In shift and capture ``line_clk``, ``spi_clk``, ``spi_cs_n``,
``spi_mosi``, ``rst_n`` and ``test_mode`` are untimed, being held by case
analysis or reaching no timed endpoint there.

The IR drop at 1.25 times the scan-shift power (36.55 mW in the core at the
typical corner) is listed below::

  ir_shift: VDD worst drop 11.99 mV (1.00 %) at 1.25 x 36.55 mW, limit 2.0 %, PASS
  ir_shift: VDD worst pin of _087331_ at 397.0 1821.6 um, 298374 pins
  ir_shift: VSS worst drop 11.70 mV (0.97 %) at 1.25 x 36.55 mW, limit 2.0 %, PASS
  ir_shift: VSS worst pin of u_core.u_lcas.member_group\[84\]$_DFFE_PN0P_ at 1218.8 1976.6 um, 298360 pins

Both worst pins stand alone: 95% of the pins see at most 6.30 mV on VDD and
4.36 mV on VSS.

Sign-off slack on the same layout
=================================

``signoff run --only slack`` on the ho1 layout passed in 230 s, with the
same worst setup path and these figures::

  figures: period_ns=8.474 setup_slack_ns=0.48601 hold_slack_ns=0.13259

The sign-off command reads the platform's copies of the standard cell and
512x64 and 64x64 SRAM Liberty, revision 0.1.3 of the standard cells, while
the flow, the mode reports and the timing models read the kit's own files,
revision 0.1.4. With the kit's files the same paths come out 0.16 ns
(setup) and 0.036 ns (hold) worse. Both sets are listed below.

========  ================  ==================  ==================
Mode      Corner            Setup, kit / sign-  Hold, kit / sign-
                            off Liberty (ns)    off Liberty (ns)
========  ================  ==================  ==================
func      slow_1p08V_125C   +0.323 / +0.486     +0.386 / +0.411
func      fast_1p32V_m40C   +5.294 / +5.386     +0.097 / +0.133
shift     slow_1p08V_125C   +0.904 / +1.067     +0.386 / +0.411
shift     fast_1p32V_m40C   +5.948 / +6.042     +0.124 / +0.133
capture   slow_1p08V_125C   +13.803 / +13.899   +0.386 / +0.411
capture   fast_1p32V_m40C   +16.406 / +16.465   +0.097 / +0.133
========  ================  ==================  ==================

Workload power
==============

``signoff run --only power`` on the ho1 layout failed after 3,253 s, because
the bench of commit 4750da6 runs eight groups and its workload cannot pass on
a four-group netlist::

  error run: the workload test=workload fails on the final netlist: BENCH FAIL (48 errors),
  after: BENCH ERROR at 45986157.8 ns: fixed groups short of payload members 40000 us after provisioning

So the workload power and the IR drop at 1.25 times it were not measured,
``make mode-reports`` fails at that step, and ``scripts/ir_workload.tcl`` has
not yet read a power file of the sign-off command. It expects the columns
``instance`` and ``total_mw`` and stops with the header it found otherwise.

Not run or open
===============

- The workload power and its IR drop (above).
- The whole sign-off command did not run on ho1. Only its parasitics check
  ran, and passed.
- The floorplan check was not run, because the trial's 49% misses its
  utilization target by design.
