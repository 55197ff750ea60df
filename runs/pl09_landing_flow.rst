==============================================
pl09: the CI flow on the landing commit
==============================================

The flow through detailed placement ran in CI's own way on a clean clone of
commit dd6eebe (empty HOME, eight threads), with the testbench, the
equivalence check, the early sign-off and the floorplan check. Every step
passed; the whole run took 7 min 53 s.

The placed figures are listed below (``build/flow/reports`` of that run).

::

  worst slack  0.877 ns
  total neg    0.000 ns
  die              3500 um square
  core             2733.12 x 2732.94 um, notch from (2205.60, 2203.74)
  synthesized      66159 cells, 1301901 um2
  cells            81435
  utilization      53.7 %
  check scan: PASS 8 chains, groups 4303 4302 4302 4302 of share 4303, spread 0.0%

The CI steps and their times were as follows.

=============  ======  =======
Step           Result  Seconds
=============  ======  =======
function       PASS    301
flow           PASS    27
equivalence    PASS    19
early          PASS    122
floorplan      PASS    1
=============  ======  =======

The function step ends SIGNOFF PARTIAL with the lcas run open, as the pending
list states; the workload printed ``payload_fill_pct`` 100.00. Both steps of
the equivalence check ended EQUIVALENT, and the early run ended SIGNOFF
PARTIAL with the scan-in crossing open.
