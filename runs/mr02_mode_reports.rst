==============================================
mr02: reports for each mode on the so10 layout
==============================================

``make mode-reports THREADS=4 PARASITICS_DIR=build/signoff/full
POWER_DIR=build/signoff/full`` ran in the clone of so10, on its routed
database and on the parasitics and the power of its sign-off run. The
summary says that the clone differed from 35a5aa0 only in the renewed
``runs/signoff.csv``. The hand-off views of the same database are in the
record of so10.

Timing
======

The worst slack of each mode and corner is listed below, from the summary.
The mode reports read the kit's standard cell Liberty (revision 0.1.4).

=======  ================  ============  ===========
Mode     Corner            Setup (ns)    Hold (ns)
=======  ================  ============  ===========
func     slow_1p08V_125C   +1.223        +0.357
func     typ_1p20V_25C     +3.932        +0.226
func     fast_1p32V_m40C   +5.393        +0.136
shift    slow_1p08V_125C   +1.869        +0.416
shift    typ_1p20V_25C     +4.541        +0.246
shift    fast_1p32V_m40C   +5.974        +0.142
capture  slow_1p08V_125C   +13.535       +0.416
capture  typ_1p20V_25C     +15.338       +0.246
capture  fast_1p32V_m40C   +16.352       +0.142
=======  ================  ============  ===========

No endpoint fails in any mode or corner. The sign-off command, with the
platform's Liberty (revision 0.1.3), gives +1.417 ns setup and +0.144 ns hold
on the same layout (record so10). On so07 the same reports read +0.729 ns and
+0.069 ns (record mr01).

IR drop
=======

The drop at 1.25 times each power is listed below::

  ir_shift: VDD worst drop 8.96 mV (0.75 %) at 1.25 x 38.10 mW, limit 2.0 %, PASS
  ir_shift: VSS worst drop 15.20 mV (1.27 %) at 1.25 x 38.10 mW, limit 2.0 %, PASS
  ir_workload: workload power 88.48 mW in the core, 293 pads left out
  ir_workload: VDD worst drop 9.98 mV (0.83 %) at 1.25 x 88.48 mW, limit 2.0 %, PASS
  ir_workload: VSS worst drop 14.06 mV (1.17 %) at 1.25 x 88.48 mW, limit 2.0 %, PASS

The drop is higher than in mr01 (shift VSS 0.88%, workload VSS 0.94%)
mainly because the database now carries the technology LEF's via
resistance, ten times the value that the platform's RC script had left in it
(record so10). On the so09 layout, which equals so07's, the shift case with
the LEF's values gives VDD 0.69% and VSS 1.14%. The drop maps of VSS are kept
beside this record (``mr02_shift_VSS.png`` and ``mr02_workload_VSS.png``,
blue 0 to red at the worst drop, 10 um a pixel). In shift the worst VSS drop
is a single spot in the west arm near (599, 1520) um, between the two west
supply pairs, and at workload power it lies in the east part of the south
arm, as in mr01.

Not run
=======

Capture power and its drop are not analysed.
