==============================================
so01: first whole sign-off run
==============================================

The first whole run of the sign-off command started at 07:05 on the routed
design of dr03 (commit cfc675a with the routing stages of the working tree),
its GDS with seal ring and fill, and the sign-off configuration of commit
7c55d36. The decks ran without the extra rules. The checks that finished
before the run hit its 90-minute limit are listed below; gate simulation,
power, IR drop and the RTL comparison had not finished.

Result
======

The checks that finished are listed with their verdict.

=============  ========  =====================================================
Check          Verdict   Lines of the report
=============  ========  =====================================================
lock           PASS      2 of 2 items
design         PASS      14 of 14 items
size           PASS      2 of 2 items
structure      PASS      6 of 6 items
placement      PASS      3 of 3 items
antenna        PASS      1 of 1 items
grid           PASS      11 of 11 items
parasitics     PASS      3 of 3 items
corners        PASS      15 of 15 items
crossings      FAIL      10,988 crossings with no entry in func, 9,698 in capture
bench          FAIL      lcas run, 15 errors
coverage       ERROR     needs every run to pass (lcas)
equiv          FAIL      17,161 of 17,197 registers differ: scan not declared
electrical     FAIL      33 output pads over their Liberty limits at 10 pF
slack          FAIL      5 of 63 items: shift setup -14.86 ns, capture hold -0.076 ns
routing        FAIL      80 nets above Metal5 (the ports on the bond pads)
mutants        ERROR     spi run fails on the RTL as Yosys reads it
lvs            PASS      26 of 26 items
clocks         PASS      27 of 27 items
macros         PASS      15 of 15 items
sdc            FAIL      port budgets read 2.28 ns off against the pin edge
exceptions     FAIL      the shift-mode bound on rst_n matches no path
constrained    FAIL      the scan-in crossing into the chain heads
drc            FAIL      11 rules: fill density of the first fill, one NW.b1
=============  ========  =====================================================

Slack in the functional mode passed at every corner. The worst setup path of
the shift mode ran from ``tx_data[6]`` into the functional data pin of a
POS-PHY transmit register, which captures nothing while scan enable is high::

  fail setup/shift/slow_1p08V_125C: -14.86 ns (at least 0), tx_data[6] to
  u_core.u_posphy_tx.data_q[6]$_DFF_P_/D; 4 of 34654 endpoints miss

The one hold miss in capture mode is a Gray pointer bit into its first
synchronizer stage, which both ends clock from the pad in that mode::

  fail hold/capture/fast_1p32V_m40C: -0.076171 ns, u_core.u_line_if.u_drop_fifo.
  wr_gray_q[0] to u_core.u_line_if.u_drop_fifo.u_wr_gray_sync.stage_q[0][0]

Fixes that followed
===================

The configuration gained crossing entries, the board load of the output pads
under the pads' own tables, and scan declared as inserted at layout and
compared in functional mode (commit ff7cee4). The shift constraints no longer
time ``tx_data`` into functional data pins. A crossings check alone on the
same netlist then passed 10 of 12 items: ``rst_n`` still reaches the reset
pins of 8,700 flops in the functional mode, past the test bypass of the
reset synchronizers that ``test_mode`` closes, which is not explained yet.

The port budgets were written against the mean clock arrival at the
registers, while the limits time them against the clock pin; they count from
the clock alone since commit b8fc9ef, which no whole run has checked yet.

Still open: the capture hold miss, the ports on TopMetal2 (they belong to the
pad ring, and no signal wire runs above Metal5), the lcas run, and the
mutants run, whose spi run reads a member configuration register one off on
the RTL as Yosys reads it (0x0556 for 0x0555 at address 0x0428).
