=================
Corsham-VCAT runs
=================

Every run that decided something is listed below, newest last. Slack is at
the slow corner in the functional mode unless the record says otherwise.

=======  ==========  ===========  =========  =========  ========  ========  ======  ==========  =========
Run      Commit      Stage        WNS (ns)   TNS (ns)   Hold      Overflow  DRC     Area (um2)  Cells
=======  ==========  ===========  =========  =========  ========  ========  ======  ==========  =========
syn01    44fbd10     synthesis    -0.53 est  n/a        n/a       n/a       n/a     5,539,903   139,756
syn02    30d1b6e     synthesis    -0.84 est  n/a        n/a       n/a       n/a     4,636,063   65,732
syn03    66f2d03*    synthesis    -0.79 est  n/a        n/a       n/a       n/a     4,667,270   67,675
pl02     66f2d03*    placement    +1.040     0.000      n/a       857       n/a     1,664,910   79,753
pl03     66f2d03*    placement    +1.099     0.000      n/a       689       n/a     1,664,077   79,841
pl04     66f2d03*    placement    +1.092     0.000      n/a       1,479     n/a     n/a         n/a
pl05     30d1b6e*    placement    +0.679     0.000      n/a       2,791     n/a     1,640,410   78,572
pl06     30d1b6e*    placement    -1.044     n/a        n/a       9,604     n/a     n/a         n/a
cts01    30d1b6e*    clock tree   +1.006     0.000      +0.100    n/a       n/a     1,742,962   n/a
gr01     30d1b6e*    global rte   +0.478     n/a        -0.157    3,911     n/a     n/a         n/a
hr01     cfc675a*    global rte   +0.522     0.000      +0.036    4,660     n/a     1,775,793   n/a
hr02     cfc675a*    global rte   +0.498     0.000      +0.101    4,887     n/a     1,781,752   n/a
dr01     cfc675a*    detail rte   n/a        n/a        n/a       3,838     176     1,775,793   86,865
dr02     cfc675a*    detail rte   +0.676     0.000      +0.031    3,838     0       1,775,793   86,865
dr02b    cfc675a*    detail rte   +0.670     0.000      +0.040    3,902     0       1,781,752   87,606
dr03     cfc675a*    detail rte   +0.643     0.000      +0.132    3,902     0       1,799,299   89,921
pl07     7c55d36*    placement    +0.876     0.000      n/a       847       n/a     1,635,424   78,316
dr04     7c55d36*    detail rte   +0.859     0.000      +0.130    1,848     0       1,797,671   89,746
pl08     ff7cee4*    placement    +1.100     0.000      n/a       1,950     n/a     1,636,850   78,515
dr05     ff7cee4*    detail rte   +0.513     0.000      +0.136    2,297     0       1,792,874   89,913
gds01    cfc675a*    GDS          n/a        n/a        n/a       n/a       15,474  n/a         n/a
so01     7c55d36*    sign-off     pass func  n/a        -0.076    n/a       n/a     n/a         n/a
pl09     dd6eebe     placement    +0.877     0.000      n/a       n/a       n/a     1,663,720   81,435
so02     a7eae2e*    sign-off     -1.494     n/a        -0.648    n/a       7       n/a         66,238
so03     6ac3722     sign-off     -20.342    n/a        -0.312    n/a       10      1,860,670   69,209
f1       63bf2ad*    ECO          +0.813     0.000      +0.103    n/a       5       n/a         n/a
so04     f1f71d6     sign-off     +0.813     0.000      +0.103    n/a       6       n/a         69,209
f2       001f441*    GDS          n/a        n/a        n/a       n/a       0       n/a         n/a
syn04    bc40feb     synthesis    -0.56 est  n/a        n/a       n/a       n/a     4,444,383   58,473
ho1      4750da6*    GDS          +0.323     0.000      +0.097    846       0       1,552,720   59,695
pg01     8f13775*    sign-off     +0.846     0.000      +0.129    5,261     0       1,403,014   59,695
so05     324a622     sign-off     pass       n/a        pass      n/a       n/a     n/a         58,636
so06     5596f65     sign-off     +0.862     0.000      +0.101    15,874    0       1,534,100   58,636
so07     80716f8     sign-off     +0.862     0.000      +0.101    15,874    0       1,534,131   58,636
so08     04dcfff     sign-off     +0.862     0.000      +0.101    15,874    0       1,534,131   58,636
so09     37e9282     sign-off     +0.862     0.000      +0.101    15,874    0       1,534,131   58,636
so10     35a5aa0     sign-off     +1.417     0.000      +0.144    15,874    0       1,556,600   58,636
sc01     bc06956*    scan check   n/a        n/a        n/a       n/a       n/a     n/a         n/a
tb01     734c888     bench        n/a        n/a        n/a       n/a       n/a     n/a         n/a
bt6      3f16f6c     bench        n/a        n/a        n/a       n/a       n/a     n/a         n/a
fl4      3f16f6c     GDS          +1.000     0.000      +0.141    1,901     0       1,653,800   63,404
so11     e3ac3e4     sign-off     pass       n/a        pass      n/a       n/a     n/a         58,916
ci11     71429d3     CI checks    n/a        n/a        n/a       n/a       n/a     n/a         n/a
rc01     4737a7b*    sign-off     +1.104     0.000      +0.146    n/a       n/a     1,654,330   63,370
dl01     4737a7b*    DRC, LVS     n/a        n/a        n/a       n/a       0       n/a         n/a
so12     bd3e05e     release      +1.104     0.000      +0.146    1,901     0       1,654,330   63,370
mr03     bd3e05e     mode rpts    +0.927     0.000      +0.141    n/a       n/a     n/a         n/a
tb02     4f6720c     RTL bench    n/a        n/a        n/a       n/a       n/a     n/a         n/a
trial1   0e94c2e     ECO          +1.058     0.000      +0.143    n/a       n/a     n/a         63,438
fl5      b4b5ca0     GDS          +0.982     0.000      +0.143    1,818     0       n/a         63,528
pre13    b4b5ca0     sign-off     +1.144     0.000      +0.142    n/a       n/a     n/a         n/a
so13     4f6720c*    sign-off     +1.144     0.000      +0.142    1,818     0       n/a         63,528
mr04     4f6720c     mode rpts    +1.005     0.000      +0.137    n/a       n/a     n/a         n/a
tb03     c5407a4     RTL bench    n/a        n/a        n/a       n/a       n/a     n/a         n/a
so14     e078db0     sign-off     +1.108     0.000      +0.153    3,009     0       n/a         63,561
so14b    e078db0     sign-off     n/a        n/a        n/a       n/a       n/a     n/a         n/a
cf14     c5407a4     CI checks    n/a        n/a        n/a       n/a       n/a     n/a         n/a
lr01     c5407a4     long runs    n/a        n/a        n/a       n/a       n/a     n/a         n/a
mr05     e078db0     mode rpts    +1.011     0.000      +0.139    n/a       n/a     n/a         n/a
so15     fd405aa     sign-off     +1.108     0.000      +0.153    3,009     0       1,682,451   63,527
ho15     fd405aa     hand-off     n/a        n/a        n/a       n/a       n/a     n/a         n/a
mr06     fd405aa     mode rpts    +1.011     0.000      +0.139    n/a       n/a     n/a         n/a
so16     9738dfe     release      +1.108     0.000      +0.153    3,009     0       1,682,451   63,527
pr01     df3c7bd*    RTL probe    n/a        n/a        n/a       n/a       n/a     n/a         n/a
so17     df3c7bd     release      +1.108     0.000      n/a       n/a       n/a     n/a         n/a
ho17     df3c7bd     hand-off     n/a        n/a        n/a       n/a       n/a     n/a         n/a
mr07     df3c7bd     mode rpts    +1.011     0.000      +0.139    n/a       n/a     n/a         n/a
=======  ==========  ===========  =========  =========  ========  ========  ======  ==========  =========

A star marks a copy of the working tree on top of that commit. From pl02 on,
area is that of the standard cells once placed, overflow is the count of
tracks over the reduced capacities of the flow's global route, and hold is
the worse of the slow and fast corners. From dr01 on, DRC is the detailed
router's own count of violations, and slack comes from wires extracted with
the kit's RC rules. For gds01 it is the count of the kit's deck with the flow's
fill (6 density, 1,248 of the recommended rule Pad.fR and 14,220 off-grid
pins inside the kit's SRAM layouts, see its record). The row so01 gives the verdict of the sign-off slack check in the
functional mode and the worst hold of any mode (capture, fast corner).

For so02 and so03 slack is the worst of the sign-off command over every mode
and corner, DRC the count of failing rules of the kit's deck, and cells the
synthesized count. so02 ran with the router's routed-timing repair taken out
of the detailed route stage (see its record); so03 is ``make signoff`` on a
clean clone, whose worst setup comes from eight scan data checks that the
func SDC no longer disables after the ECO.

For f1 slack is that of ``signoff run --only slack,electrical`` on the flow
run of the tree with the func SDC fix, and DRC the router's count (the five
grid markers). so04 is ``make signoff`` on a clean clone; its layout is the
same as f1's, and its DRC counts the failing rules of the kit's deck (the
tiled fill's density and the grid). f2 is the flow of the tree of 001f441,
with the grid and fill fixes, and DRC is the sign-off command's drc check on
its GDS, which found no marker. Runs mut1 (mutants, 75 minutes on six jobs)
and bt1 (bench of 6dfb0b9, every run passes in 691 s) are in the records of
so03 and so04.

syn04 is the first synthesis at four groups, with the eight-group count of
the same script beside it. Its record also gives the cells of each unit and
the bench run of its tree, whose testbench still used eight groups.

Run sim01 (bench of 4750da6, every run passes in 467 s) has a record of its
own, with a profile of the simulation.

ho1 is a trial of four groups (``NUM_GROUPS`` = 4, at 49% utilization) that
built the hand-off views and the mode reports. Its slack is the worst of the
mode reports over every mode and corner, with the sign-off command's
extraction and the kit's Liberty. Overflow is that of the flow's last global
route, DRC the router's count, and cells the synthesized count.

pg01 is the flow to the GDS at four groups (the tree's RTL set to
``NUM_GROUPS = 4``) with the reworked grid, pad map, ports and floorplan,
and slack and hold are those of the sign-off command's timing check. DRC is
the router's count, and the kit's deck is in the run's record.

so05 is ``make signoff`` on a clean clone of 324a622, whose sign-off command
was killed for want of memory after 84 minutes, with 18 checks passed and
none failed, so it gives no figures beyond those checks' verdicts. so06 is
the flow of a clean clone of 5596f65 (the 28 um pad feeds added) with every
sign-off check that reads the layout; its DRC is the sign-off command's drc
check, which passes. Bench bt4 (testbench of c0d8288, every run passes in
591 s) and mutant run mut2 (tree of d91d80e, 23 of 30 and 14 of 20) are in
the record of so05 and so06.

so07 is ``make signoff`` on a clean clone of 80716f8, the first whole run at
four groups to finish: SIGNOFF OPEN with 27 checks passed and the mutant bar
open (23 of 30 and 14 of 20). Its slack is the worst of the sign-off command
over every mode and corner, overflow that of the flow's last global route,
DRC the sign-off command's drc check, area the placed cell area and cells the
synthesized count. The record of so07 holds the hand-off views built on its
database, and record mr01 the reports for each mode on it. Mutant run mut3
is the design, bench, coverage and mutant checks on the testbench of
d633b1d, which adds checks after 80716f8: every run passes (501 s), coverage
is 96.95% of lines and 95.53% of branches, and the mutant check caught 25 of
30 over all modules and 15 of 20 in control logic in 90 minutes on four
jobs. The review table reads its survivors.

so08 is ``make signoff`` on a clean clone of 04dcfff, which adds the rsack
run as an extra bench for coverage and mutants. It ended as so07 did, with 27
checks passed and the mutant bar open (25 of 30 and 15 of 20), on a routed
DEF byte-identical to so07's. Its rsack run waited on group 3, while the
drawn wait counter bit belongs to group 0 (see its record).

Mutant run mut4 is the design, bench, coverage and mutant checks on a clean
clone of e456f54, twelve jobs, 60 minutes. Every run passes (416 s, rsack
aside), coverage is 96.95% of lines and 95.53% of branches, and the mutant
check caught 26 of 30 over all modules and 15 of 20 in control logic, which
meets both bars. Its only failing item was the pending row of the mutant bar,
which was then removed (see the record of so08).

so09 is ``make signoff`` on a clean clone of 37e9282, whose testbench is that
of mut4: SIGNOFF PASS with 28 checks passed, the first whole run that signs
the chip off, on the layout of so08.

so10 is ``make signoff`` on a clean clone of 35a5aa0, in which the routed
stages extract with the technology LEF's via resistance and read each corner
with the sign-off command's RC scale: SIGNOFF PASS with 28 checks passed,
setup +1.417 ns and hold +0.144 ns over every mode and corner. Its area is
the placed cell area of the sign-off command's figures. Record mr02 holds
the reports for each mode on its database.

sc01 is the scan shift check with every input inside its shift window, on
the final netlist of so10. tb01 is the set of bench runs that added checks
for the open review rows and found the faults of rows D28, D29 and D30, and
bt6 the sign-off command's design and bench checks on the tree with every
fix: all six runs of the design description pass.

fl4 is the flow to the sealed and filled GDS and the project's own checks on
a clean clone of 3f16f6c, the first layout of the fixed RTL, with the core
40 um from the pad ring in a die of 3,400 um. Its slack is the flow's own ECO
report (Liberty 0.1.4), its overflow that of the global route with the flow's
reduced capacities, its DRC count the detailed router's, and its area the
standard cell area after the ECO.

so11 is ``make signoff`` on a clean clone of e3ac3e4, an intermediate tree
without the fixes of D29, stopped at the end of the session before its
mutants and part of its gate simulation ended; every check that ended
passed, slack 51 of 51 and drc 3 of 3 among them. ci11 is the CI's sign-off checks (lock,
design, bench, coverage, mutants) on 71429d3: lock, design, bench and
coverage passed (lines 97.4%, branches 96.0% by the design's own runs), and
the mutant check was still running when the session ended, with 25 of the
30 mutants drawn over all modules caught by then and four still running.

rc01 is the sign-off command's bench, size, placement, routing,
exceptions, slack, constrained and power checks with ``--record`` on the
build of fl4, in a clone of 4737a7b, which renewed ``runs/signoff.csv``
(committed as bd3e05e), and dl01 its DRC and LVS checks on the same build
(drc 3 of 3, lvs 26 of 26). so12 is the release run of release 1.1,
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone brought to
bd3e05e before its checks, which ended SIGNOFF PASS; its layout equals that
of fl4, and its slack, area and cells are the sign-off command's. mr03 is
the reports of each mode on the so12 database, with the kit's Liberty
(revision 0.1.4).

``runs/signoff.csv`` holds the figures that rc01 recorded.

tb02 is the set of bench runs that check review rows D31 to D39: the
extra-bench runs receive_resets, sink_changes and realign failed on the RTL
of 97d672e and pass on that of 4f6720c, realign from its default start only.
trial1 is the flow to the ECO stage on 0e94c2e, with the receive port and
LCAS sink fixes but not yet the deskew ones, which showed the sink's new
``current`` update at +0.494 ns as routed and +1.058 ns after the ECO. fl5 is
the flow to the sealed and filled GDS on a clean clone of b4b5ca0, the first
tree with every RTL fix of D31 to D39; its slack and hold are the flow's own
ECO report (Liberty 0.1.4), its overflow the global route's total and its
cells the synthesized count. pre13 is the sign-off command's crossings,
slack, electrical, sdc and clocks checks on the build of fl5, all passed.
so13 is ``make signoff`` on that build, brought to 4f6720c before its checks,
which was stopped at the end of the session before every check had ended
(record so13); its slack is the sign-off command's.
mr04 is ``make mode-reports`` on the so13 database, with the parasitics of
its own extraction run and the workload power of so13 (Liberty 0.1.4).

tb03 is the set of bench runs for the last cause of review row D35 (realign_v5
fails on the RTL of 5ff0b84 and passes on that of a627b52) and for row D40
(random starts pass once the testbench holds ``rst_n`` high before the
power-up reset). so14 is ``make signoff`` on a clean clone of e078db0, the
layout of a627b52, stopped before gate simulation and mutants had ended
(record so14); its overflow is the global route's total and its DRC the
detailed router's count. so14b is the sign-off command's DRC, power, IR,
routing, macros, rtl and goals checks on the so14 build. cf14 is the checks
that CI makes with the sign-off command (lock, design, bench, coverage and
mutants) on c5407a4, the final testbench, and lr01 the long runs of ``make
scenarios`` on the same tree. mr05 is the timing of each mode and corner of
``make mode-reports`` on the so14 database, with the parasitics of the
hand-off's own extraction (Liberty 0.1.4); its IR part waits for the
workload power of so14b, which had not ended.

so15 is ``make signoff`` on a clean clone of fd405aa, the first whole run on
the layout of a627b52 to end, with SIGNOFF PASS (record so15). Its layout is
byte for byte that of so14, so its overflow and DRC are those of so14's
global route and detailed router; its area is the sign-off command's cell
area and its cells the command's synthesized count. ho15 is ``make
handoff`` and mr06 ``make mode-reports`` on the so15 database, the latter
with the workload power of so15's power check, which gives the IR drop at
1.25 times workload power that mr05 lacked (Liberty 0.1.4).

so16 is the release run of release 1.2, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of 9738dfe (record so16). Its
routed DEF and netlists are byte for byte those of so15, so its overflow and
DRC are again those of so14's global route and detailed router.

pr01 is a simulation probe on the RTL of df3c7bd, three runs added to a
working copy of the testbench that are not part of it (record pr01). It
showed that a group keeps the frames it takes while it carries no payload
and sends them once it does, and that a fixed group provisioned across a
packet start loses the frames sent while only some of its members carry
payload.

so17 is the release run of df3c7bd, stopped at the end of the working
session before gate simulation and the mutant check ended, so it gives no
verdict (record so17). Its WNS is that of its slack check's setup report;
its hold, area and cells come from checks or reports that had not ended.
ho17 is ``make handoff`` and mr07 ``make mode-reports`` on the so17 build,
with the parasitics and power of so17's own checks; both give the read-back
lines and figures of ho15 and mr06.
