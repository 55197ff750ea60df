==================================================
so02: first make signoff from a clean checkout
==================================================

``make signoff`` ran on a fresh clone of commit a7eae2e with six threads: the
whole flow from synthesis to the sealed and filled GDS, the project's checks
and the whole sign-off command. The detailed route stage of that commit
stopped in the router's own routed-timing repair (an internal error, index
out of bounds), so the run was repeated with that repair taken out of the
stage, as commit e638719 later did for good. Flow and checks took about 10
minutes, the sign-off command 100 minutes (the kit's extra DRC rules ran).
The verdict was SIGNOFF FAIL, with 15 checks passed.

Result
======

The checks and their verdicts are listed below.

=============  ========  =====================================================
Check          Verdict   Lines of the report
=============  ========  =====================================================
design         PASS      14 of 14 items
size           PASS      2 of 2 items
structure      PASS      6 of 6 items
placement      PASS      3 of 3 items
equiv          PASS      6 of 6 items, scan held off
antenna        PASS      1 of 1 items
grid           PASS      11 of 11 items
parasitics     PASS      3 of 3 items
corners        PASS      15 of 15 items
clocks         PASS      27 of 27 items
sdc            PASS      34 of 34 items
macros         PASS      15 of 15 items
rtl            PASS      7 of 7 items (60 of 55,470 points by simulation)
lvs            PASS      26 of 26 items
goals          PASS      payload fill 100%
crossings      FAIL      only the stale row for rst_n, which now passes
exceptions     FAIL      only the stale row for the shift bound on rst_n
constrained    FAIL      line_clk to core_clk into the chain heads' SCD
slack          FAIL      shift setup -1.49 ns, recovery -0.35 ns, capture
                         hold -0.648 ns (slow) and -0.0003 ns (fast)
electrical     FAIL      slew 4.23 ns on the group gate enables (2.51 limit)
bench          OPEN      lcas run, 7,595 errors
coverage       OPEN      needs the lcas run
mutants        OPEN      spi run fails on the RTL as Yosys reads it
routing        OPEN      80 ports on TopMetal2 of the bond pads
drc            OPEN      Metal2 density 33%, windows on Metal2, 3 and 5,
                         one NW.b1 at (1537.44, 543.15)
gatesim        FAIL      lcas on the synthesized netlist, workload on the
                         final netlist gave no verdict in 20 minutes
power, ir      ERROR     the workload on the final netlist gave no verdict
                         in 40 minutes
record         ERROR     no row in runs/signoff.csv
=============  ========  =====================================================

Causes and fixes
================

The worst shift setup path was timed against the wrong group clock::

  fail setup/shift/slow_1p08V_125C: -1.4937 ns, tx_data[1] to
  u_core.u_gfp_source.u_regs.g_kind[3].g_group[2].count_q[7]$_DFF_PN0_/SCD

The shift SDC found the group gates by a pattern that also matched the
functional clock gates in generate blocks named ``g_group`` of the GFP source
registers, so their flops were taken as members of shift group 2. The
pattern is anchored at the clock and reset unit since commit 3b18e04, and the
path then met setup by 18.27 ns.

Recovery from ``rst_n`` in the test modes missed a one-period bound by
0.35 ns on 8 flops. The tester holds ``rst_n`` high through shift and
capture, so both test modes take it as a constant (3b18e04).

The slew misses are the enables of the shift group gates, which are constant
in func mode, where the flow repaired them, and so were never buffered. The
capture hold misses are test-mode paths that the flow's func-mode hold repair
never saw. Both went to the ECO stage and the hold repair in every mode
(e638719). The constraint check's chain heads went from a false path to
disabled checks (78448ee). The fill gained a slotted pass on Metal2 to
Metal5 (348b900), and the NW.b1 marker, a cell 2.18 um above the sink FIFO's
pin edge, led to a 4 um clearance there (e638719).

The crossings item of ``rst_n`` was explained in a trial on the placed
design of a7eae2e: synthesis had merged the reset bypass, written as a mux,
into the reset tree, so ``rst_n`` stayed on every reset pin in func mode
whatever the case analysis. The bypass is a kept mux cell since a7eae2e, and
crossings passed 13 of 13 items.

The time limits of gate simulation and power are the bench's: the workload
needs 37 ms of simulated time, since the first K4 packet is taken after
about 32 ms. That stays open.
