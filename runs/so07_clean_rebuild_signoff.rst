==================================================
so07: make signoff on a clean clone of 80716f8
==================================================

``make signoff THREADS=6 SIGNOFF_JOBS=10`` ran on a fresh clone of commit
80716f8 with an empty build folder and an empty home folder. Beside it ran
single-threaded testbench runs, the hand-off build of its database (05:10 to
05:25) and, from 06:20, the mutant run mut3 at four jobs. It is the first
whole run on the four-group tree to finish. The flow, fill and the project's
checks took 20 minutes, the sign-off command 132 (152 in all, 04:38 to
07:10).

The verdict was::

  SIGNOFF OPEN vcat_chip (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone outside the project's home,
and the record check wrote the run's 18 figures to ``runs/signoff.csv``. The
only check that did not pass is mutants, whose pending row covers it.

Result
======

The checks are listed below with the lines of the report.

=============  ========  =====================================================
Check          Verdict   Lines of the report
=============  ========  =====================================================
design         PASS      14 of 14 items
bench          PASS      9 of 9 items, 522 s of runs, payload fill 100.00%
coverage       PASS      lines 96.95%, branches 95.53%
mutants        OPEN      23 of 30 over all modules (26 needed), 14 of 20 in
                         control logic (14 needed)
gatesim        PASS      8 of 8 items: spi, bist, workload and lcas pass from
                         seed1, seed2, seed3 and all ones on the synthesized
                         and on the final netlist
size           PASS      2 of 2 items, 58,636 synthesized cells
structure      PASS      6 of 6 items
placement      PASS      3 of 3 items, 80,404 placed cells
crossings      PASS      12 of 12 items
antenna        PASS      1 of 1 items
grid           PASS      11 of 11 items
equiv          PASS      6 of 6 items
parasitics     PASS      3 of 3 items
electrical     PASS      28 of 28 items
slack          PASS      51 of 51 items, setup +0.862 ns, hold +0.101 ns
corners        PASS      15 of 15 items
constrained    PASS      26 of 26 items
clocks         PASS      27 of 27 items
exceptions     PASS      3 of 3 items
sdc            PASS      34 of 34 items
routing        PASS      6 of 6 items, 0 router violations
lvs            PASS      26 of 26 items
macros         PASS      15 of 15 items
drc            PASS      3 of 3 items, 0 violations
rtl            PASS      7 of 7 items
power          PASS      5 of 5 items, 99.54 mW
ir             PASS      2 of 2 items, VDD 0.327%, VSS 0.455%
goals          PASS      2 of 2 items
=============  ========  =====================================================

The worst slack of each mode is listed below, over the three corners.

=======  =====================  =====================  ======================
Mode     Setup (ns)             Hold (ns)              Worst hold at
=======  =====================  =====================  ======================
func     +0.862 slow            +0.101 fast            BIST read enable
                                                       register to deskew
                                                       bank 2's macro
shift    +1.492 slow            +0.145 fast            LCAS source CTRL to SQ
capture  +13.620 slow           +0.138 fast            LCAS sink received to
                                                       applied CTRL
=======  =====================  =====================  ======================

Against so04, setup is 49 ps better (+0.813 ns there) and hold 1.3 ps worse
(+0.1027 ns there, +0.1014 ns here), on the same path class: a BIST register
into a deskew macro pin at the fast corner. The hold repair stops at its
margin there, and the macro's pin hold at the fast corner sets the rest.

The power check's window runs from 34.44 to 36.54 ms of the workload. The
chip draws 99.54 mW in it (69.08 mW internal, 30.44 mW switching), of which
11.04 mW in the pad cells and 88.50 mW in the core, 36.81 mW of it in the
clock network. The IR check leaves the pads' current out, and its worst
static drop is 3.92 mV (0.327%) on VDD near the notch corner
(2123.76, 2195.67) um and 5.46 mV (0.455%) on VSS at (1095.36, 1829.23) um,
against 1.6%.

Gate simulation passes every run from every start on both netlists, the first
verdict of this check at four groups. On the final netlist an lcas run took
72 to 75 minutes and a workload run 26 to 29, against about 11.5 minutes for
lcas on the synthesized netlist.

The project's own checks passed with the figures below.

==================================  ====================================
Check                               so07
==================================  ====================================
four-state reset                    RTL, synthesized and placed netlists
scan shift through every chain      SCAN SHIFT PASS
flops per shift edge                3,547, 3,547, 3,547 and 3,546
shift group skew                    0.121 ns (limit 0.6 ns)
hold buffers                        4.65% of cell area (limit 10%)
IR at 1.25 x scan-shift power       VDD 0.59%, VSS 0.88% at 1.25 x 37.44 mW
==================================  ====================================

The flow inputs of 80716f8 equal those of so06 but for the fill step, which
now deletes its pass cells, so the layout, the slack and the own checks equal
so06's, and the DRC check now passes on a GDS with one top cell.

Hand-off and mode reports
=========================

``make handoff PARASITICS_DIR=build/signoff/full`` built every view from the
database of so07 and read each back::

  handoff_read parasitics slow_1p08V_125C: 80 pad nets without wires, worst setup slack 0.728 ns at u_core.u_lcas.u_sink.visit_rx_ctrl[1]$_DFF_P_/D
  handoff_read parasitics fast_1p32V_m40C: 80 pad nets without wires, worst hold slack 0.070 ns at u_core.u_deskew.g_bank[2].u_bank.u_sram.u_macro/A_BIST_REN
  handoff_read netlist: 269310 instances, 80 ports, 14187 scan flops of the description found
  handoff_gds: notch (2149.44,2150.82;3099,3099) holds no drawn shape, and 358659 fill tiles

The hand-off read-back and the mode reports read the kit's standard cell
Liberty, revision 0.1.4, where the sign-off command reads the platform's
copy, revision 0.1.3, so their slack is lower (0.728 against 0.862 ns setup,
0.070 against 0.101 ns hold). ``make mode-reports`` was built on the same
database with the power of the sign-off run (``POWER_DIR=build/signoff/full``);
its excerpt is in the record mr01.

Not run
=======

The release run (``signoff run signoff/vcat_chip.toml --release``) was not
made, since its verdict cannot pass while the mutant bar is open. The
testbench changes after 80716f8 (one BIP-2 error on every member, member 41 on
time in the adding LCAS group, the receive counter checks) ran in the
design, bench, coverage and mutant checks of mut3, not in the gate simulation
of this run.
