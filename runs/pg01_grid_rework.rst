======================================================
pg01: power grid, core pads and ports at four groups
======================================================

Run pg01 is the flow to the GDS on the four-group netlist, with the floorplan,
grid, pad map and port changes of commits d7d6702 to 8f13775 and the RTL of
the tree set to ``NUM_GROUPS = 4``. The sign-off checks ran on its routed
design in their own folders: timing, layout, lvs, power and ir, and drc.
Run pg02 is the same flow on commit cf7865d with the RTL and testbench of the
four-group branches (rtl4 at 88f65c7, bench4 at 6d028c5), for the workload
power. Run pg03 is the flow of commit 70204eb, whose feeds are 28 um wide after
the drc check of pg01.

Cause
=====

In so04 (eight groups) VSS dropped 1.94% (23.3 mV at 1,610.7, 1,678.6 um)
at the workload's 113.71 mW, against the specification's 1.6%. The grid had
been sized for a first estimate of 30 to 60 mW. Its feed straps were 5 um
wide, and a VSS feed reached its ring wire through one via array of 2 x 2
cuts on the north and south and two on the west, about 0.55 ohm each at
2.2 ohm a cut. At 19 mA a pad, the two arrays of a west VSS feed alone took
about 21 mV. VDD reached its ring without a via on the north and south. The
mesh straps were 4.4 um at 75.6 um on both top metals, and no core supply pad
stood on the east.

The four-group core is 2,643 um high, and the column of source buffers, the
corridor of at least 120 um and the deskew block with the sink FIFO under it
did not fit (the macro stage stopped with a corridor of 62 um).

Fix
===

The grid now has TopMetal1 straps of 9 um and TopMetal2 straps of 5 um at
50.4 um for each net, with the via stacks to the rails held to five cuts
across. Each core supply pad feeds its ring wire through a TopMetal1 and a
TopMetal2 strap 48 um wide, with via arrays on every overlap, the same for
both nets. The core supply pairs stand near the middle of their sides, one
of them on the east, whose I/O supply pads moved to the start of its
notch-facing part. The 80 signal ports are drawn on the Metal5 shapes of their
I/O cells' pad pins. The specification's power section derives the grid.

The sink FIFO moved east of the deskew block, and the block stands 200 um
above the south edge, which left a corridor of 183 um. Global routing
overflow on the same netlist and grid was 15,298 tracks with the full 250 um
band and 4,961 with 200 um (trial runs). The context SRAM stands diagonally
above the top source buffer.

The kit's deck then found each 48 um feed wider than a top metal may be
without slits, which pg03 corrects with 28 um feeds::

  fail rule/Slt.c.TM1: 10 of 'Max. TopMetal1 width without requiring a slit = 30.00'
  fail rule/Slt.c.TM2: 10 of 'Max. TopMetal2 width without requiring a slit = 30.00'

The first routed design gave +0.193 ns of setup in sign-off, on LCAS sink
paths that run about 700 um across the west band::

  Startpoint: u_core.u_lcas.member_sink_enable[48]$_DFFE_PN0P_
  Endpoint: u_core.u_lcas.u_sink.eval_end_sq[0]$_DFFE_PP_
                                          0.1927   slack (MET)

The ECO stage now repairs setup to 1.2 ns and hold to 0.13 ns, which gave
+0.846 and +0.129 ns.

Result
======

The outline of pg01 is a die of 3,420 x 3,420 um (11,696,400 um2, against the
specification's goal of at most 12,390,400 um2). The core L spans 2,642.88 x
2,642.22 um from (388.32, 389.34) um, with the notch from (2,150.40,
2,150.82) um, and its area is 6,207,315 um2. Synthesis gave 59,695 instances,
and the placed cells fill 53.2% of the L.

The figures of so04 and the new runs are listed below. pg02's outline is
slightly smaller (die 3,400 um) because its RTL synthesizes to 58,473 cells.

===================================  ==============  ==============  ==============  ==============
Figure                               so04 (8 gr.)    pg01            pg02 (rtl4)     pg03
===================================  ==============  ==============  ==============  ==============
die                                  3,520 um        3,420 um        3,400 um        3,420 um
global routing overflow (tracks)     n/a             5,261           8,734           not read
router violations                    0               0               0               0
setup slack, sign-off                +0.813 ns       +0.846 ns       +1.313 ns       +1.146 ns
hold slack, sign-off                 +0.103 ns       +0.129 ns       +0.140 ns       +0.130 ns
hold buffers                         3.51%           5.33%           4.59%           5.48%
workload power                       113.71 mW       not finished    not finished    not run
IR drop VDD, workload                within 1.6%     not finished    not finished    not run
IR drop VSS, workload                1.94%           not finished    not finished    not run
IR drop VDD, 1.25 x shift            1.61%           0.26%           not run         0.37%
IR drop VSS, 1.25 x shift            0.97%           0.87%           not run         0.84%
signal ports above Metal5            80              0               0               0
top metal wider than 30 um           n/a             10 + 10         not run         0
===================================  ==============  ==============  ==============  ==============

The shift power was 41.62 mW in so04, 36.99 mW in pg01 and 37.52 mW in
pg03. The last row of pg03 comes from a KLayout probe of the merged GDS that
shrinks each top metal by 15 um, which also finds the 10 + 10 shapes of
pg01. A flow estimate of the drop at 100 mW with a uniform activity, with
sources where the feeds land on the pad buses, gave 0.34% on both rails in
pg01 and 0.38% in pg03, so the narrower feeds add about 0.04%.

The sign-off folders under /var/cache/vcat/flow4 are so_timing2 (timing),
so_layout2 (layout), so_lvs2 (lvs) and so_drc (drc) for pg01, so_irS1
(power and ir of pg01, with the four-group testbench), so_irS2 and
so_timingS2 for pg02, and so_timingE for pg03. The first power runs of pg01
(so_ir2, and the power check inside so_layout2) failed, because the
testbench of the tree is written for eight groups::

  BENCH ERROR at 45986157.8 ns: fixed groups short of payload members 40000 us after provisioning

The timing run of pg01 reported::

  figures: period_ns=8.474 setup_slack_ns=0.84639 hold_slack_ns=0.12906

In the layout run the routing check passed its top layer item, so the
pending row ``vcat_chip:routing:top_layer`` now fails as stale::

  fail pending/top_layer: nothing fails under the pending row vcat_chip:routing:top_layer: remove the row

LVS passed 26 of 26 items on pg01's GDS (1,889 s). The drc check of pg01
failed only the two slit rules above, with the 1,248 markers where a bond
pad meets its I/O cell left out as before.

The project's checks on the final netlist of pg01 passed: scan shift (130 s), shift
groups (3,577 flops each), shift skew 0.144 ns, hold buffers 5.33%, and IR
at 1.25 times scan-shift power. The worst VSS pin of the shift check lies
beside the four group clock gates (1,173.5, 1,894.2 um), which the check
takes at four times their power, 25 um from the nearest VSS strap.

Open
====

The sign-off figure that this work is for, the static drop at the workload's
power, is not measured yet. The power check runs the workload twice on the
final netlist, about two hours in all, and the runs so_irS1 (pg01) and
so_irS2 (pg02) had not finished when this record was written. Both have
feeds of 48 um, and pg03, with 28 um feeds, has had no power or ir check.
The expected drop is about 0.4% at so04's power (specification, section
15.2), and the flow estimate above agrees with it, but its sources sit where
the feeds land on the pad buses, while the sign-off check feeds each net at
its bond pads.

pg03 has had the timing check alone: layout, lvs and drc ran on pg01. The
pending rows ``vcat_chip:routing:top_layer`` and, once measured,
``vcat_chip:ir`` no longer describe a failure. The testbench of the tree
cannot run the workload at four groups. The worst pin of the shift check lies
in a cluster of clock gates whose rail reaches a VSS stack of five cuts 25 um
away, so a cluster of high current can still set a local peak above the
grid's average drop.
