==================================================
so03: make signoff on a clean clone of 6ac3722
==================================================

``make signoff`` ran on a fresh clone of commit 6ac3722 with six threads: the
whole flow with the ECO stage, the project's checks and the whole sign-off
command. It took 119 minutes, of which the kit's DRC deck took 108 inside the
sign-off command. The verdict was SIGNOFF FAIL, with 18 checks passed.

Result
======

The checks that did not pass are listed below with the lines of the report.

=============  ========  =====================================================
Check          Verdict   Lines of the report
=============  ========  =====================================================
slack          FAIL      func setup -20.342 ns on 8 endpoints, tx_data[4] to
                         a chain head's SCD; capture hold -0.312 ns (slow) on
                         10 endpoints, tx_data[7] to a chain head's SCD
rtl            FAIL      1,141 of 16,486 registers' next states differ,
                         868 registers without a partner
drc            FAIL      M2Fil.a1 to M5Fil.b (filler width and space, 6,369
                         markers), TV2.a (4) and TM2.b (1) in the grid
gatesim        OPEN      final netlist: workload and lcas gave no verdict in
                         20 minutes; synthesized netlist: lcas failed on the
                         bench of that commit
power, ir      OPEN      the workload gave no verdict on the final netlist
                         in 40 minutes
bench          OPEN      lcas, 4 errors (bench expectations, fixed in 2d36490)
coverage       OPEN      needs every run to pass
mutants        OPEN      needs every run to pass
routing        OPEN      80 ports on TopMetal2 of the bond pads
=============  ========  =====================================================

Every other check passed: crossings 12 of 12, electrical 28 of 28,
constrained 26 of 26, exceptions 3 of 3, sdc 34 of 34, lvs 26 of 26, equiv 6
of 6, clocks, corners, macros, grid, antenna, placement, structure, size,
parasitics, design and goals. The shift mode met setup and hold at every
corner.

Causes and fixes
================

The func setup misses were the scan data checks of the chain heads::

  setup/func/slow_1p08V_125C fail -20.342 ns (at least 0), tx_data[4] to
  u_core.u_lcas.u_sink.applied_ctrl[160]$_DFFE_PN0P_/SCD

The func SDC disabled the heads' SCD pins, and the report showed that the
pins stayed endpoints of the line_clk to core_clk max delay, with the check's
library setup time. The repair in the flow then strung up to eleven
``sg13g2_inv_8`` cells onto each head's input, and the capture hold misses
sat on the same nets: hold repair cannot add delay to a path that misses
setup. The SDC now disables the CLK to SCD check arcs of the head flops
(c2960e4). A flow run of that tree ended the ECO with positive slack in every
mode and corner, and ``signoff run --only slack,electrical`` on it passed
(setup +0.813 ns, hold +0.103 ns).

The RTL comparison failed on names alone. Synthesis keeps both indices of an
unpacked array of vectors (``held_mst[2][5]``), while the RTL reading
flattens it or names it after the port that it drives (``held_mst[21]``,
``queue_fill``), so 868 registers found no partner and every register that
they feed differed. The arrays are listed under ``[[retimed]]`` with their
reason (63bf2ad), and ``signoff run --only rtl`` on the so03 layout then
passed, with 67 of 55,953 points resting on random cycles.

The filler markers came from the slotted fill, which was reverted before the
run ended; the grid markers and the Metal2 density of the tiled fill were
still open. The gate simulation on the final netlist ran 37 ms (workload) and
71 ms (lcas) of simulated time, which the time limit of the check cannot hold
at this netlist's speed.

Figures
=======

The figures of the run are listed below.

=======================  ================
Figure                   so03
=======================  ================
setup slack              -20.342 ns
hold slack               -0.312 ns
synthesized cells        69,209
cell area                1,860,670 um2
core area                7,549,000 um2
die area                 12,390,000 um2
wire length              8,707,200 um
payload fill             100%
=======================  ================
