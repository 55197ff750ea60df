=====================================================
so05 and so06: sign-off of the four-group chip
=====================================================

Run so05 is ``make signoff THREADS=6 SIGNOFF_JOBS=10`` on a clean clone of
324a622, the first tree with the RTL, testbench and layout at four groups.
Run so06 is the flow of a clean clone of 5596f65, which adds the 28 um pad
feeds of the reworked grid to that tree, followed by ``make checks`` and the
sign-off command on every check that reads the layout or the final netlist
(``--only size,structure,placement,macros,antenna,grid,routing,crossings,
parasitics,electrical,slack,corners,clocks,sdc,constrained,exceptions,equiv,
rtl,lvs,drc,power,ir,levels,goals``). The two trees have the same RTL and
testbench and differ only in the width and place of the pad feeds.

so05 stopped after 84 minutes
=============================

The system's out-of-memory handler killed the sign-off command of so05 at
02:03, with 11.4 GB resident, while so06's flow and the deck runs of both
ran beside it on the 47 GB machine::

  Out of memory: Killed process 7107 (python3) total-vm:16179904kB, anon-rss:11448752kB
  make: *** [Makefile:223: signoff] Error 137

By then 18 checks had passed and three had nothing to judge (lock, frozen,
rebuilt). The gate simulation had started all of its 32 runs, and every one
printed BENCH PASS in its log (spi, bist, workload and lcas from three random
starts and from all ones, on the synthesized and on the final netlist), but
the check gave no verdict. The mutant, power, IR, DRC, LVS, RTL comparison
and goal checks gave none either. Two sign-off runs at ten and six jobs are
too much for this machine: a whole run must have it alone.

Results
=======

The checks of each run are listed below.

============  ===============================  ===============================
Check         so05 (324a622)                   so06 (5596f65)
============  ===============================  ===============================
design        PASS 14 of 14                    not run
bench         PASS 9 of 9 (396 s of runs)      not run
coverage      PASS                             not run
mutants       no verdict                       not run
gatesim       32 of 32 runs pass, no verdict   not run
size          PASS 2 of 2                      PASS 2 of 2
structure     PASS 6 of 6                      PASS 6 of 6
placement     PASS 3 of 3                      PASS 3 of 3
macros        no verdict                       PASS 15 of 15
antenna       PASS                             PASS
grid          PASS 11 of 11                    PASS 11 of 11
routing       PASS 6 of 6                      PASS 6 of 6
crossings     PASS 12 of 12                    PASS 12 of 12
parasitics    PASS 3 of 3                      PASS 3 of 3
electrical    PASS 28 of 28                    PASS 28 of 28
slack         PASS 51 of 51                    PASS 51 of 51
corners       PASS 15 of 15                    PASS 15 of 15
clocks        PASS 27 of 27                    PASS 27 of 27
sdc           PASS 34 of 34                    PASS 34 of 34
constrained   PASS 26 of 26                    PASS 26 of 26
exceptions    PASS 3 of 3                      PASS 3 of 3
equiv         PASS 6 of 6                      PASS 6 of 6
rtl           no verdict                       PASS 7 of 7
lvs           no verdict                       PASS 26 of 26
drc           no verdict                       PASS 3 of 3
power         no verdict                       PASS 5 of 5, 99.54 mW
ir            no verdict                       PASS 2 of 2, 0.455%
goals         no verdict                       ERROR (die area met)
============  ===============================  ===============================

In so06 setup slack is +0.862 ns and hold slack +0.101 ns, the worst over
every mode and corner, against +0.813 and +0.103 ns in so04. The workload
draws 99.54 mW in its measurement window, and the worst static drop is
0.455% (5.46 mV), against 1.94% on VSS in so04 and the limit of 1.6%. The
goal check passes the die area (11,696,400 um2) and errs on the payload fill,
which only the bench check measures and which so06 did not run; bt4 gives
100.00%.

The routing check's item on the top layer passes, since the 80 signal ports
are now drawn on the Metal5 shapes of their I/O cells' pad pins. The DRC
check passes with the separate fill tiles and the 28 um feeds, and LVS with
the ports on Metal5.

The project's own checks passed in both runs. The figures of so06 are listed
below.

==================================  ====================================
Check                               so06
==================================  ====================================
four-state reset                    RTL, synthesized and placed netlists
scan shift through every chain      SCAN SHIFT PASS (177 s)
flops per shift edge                3,547, 3,547, 3,547 and 3,546
shift group skew                    0.121 ns (limit 0.6 ns)
hold buffers                        4.65% of cell area (limit 10%)
IR at 1.25 x scan-shift power       VDD 0.59%, VSS 0.88% at 1.25 x 37.44 mW
==================================  ====================================

Outline
=======

The floorplan derives the core from the synthesized area at 52% and gives a
die of 3,420 x 3,420 um (11,696,400 um2), against the specification's goal of
at most 12,390,400 um2. The core L spans 2,635.68 x 2,634.66 um from
(392.16, 393.12) um, with the notch from (2,149.44, 2,150.82) um, and holds
6,173,799 um2. At the first try the floorplan gave 3,400 um, at which the
notch edge lay 2.5 um below the centre of east slot 22 (``tx_data[15]``) and
the floorplan check failed; the die now grows in 20 um steps until every core
pad of the north and east sides faces the core (324a622). The source buffers
stand 140 um off the notch, since at 150 um the context SRAM lacked 2.24 um
west of them (dc98b95).

Not run
=======

No whole run completed on one tree. Bench, coverage, gate simulation and
mutants have no verdict on the layout of so06, and the testbench of the head
(c0d8288) adds the LCAS source command and deskew start checks, which ran in
the bench check bt4 (every run passes, 591 s) and in no gate simulation or
mutant run. The last mutant run, mut2 on the tree of d91d80e, caught 23 of 30
over all modules and 14 of 20 in control logic. ``runs/signoff.csv`` still
holds the figures of so04 and was not renewed.

Hand-off of so06
================

``make handoff`` on the database of so06 stopped twice, and each stop was
fixed at its cause. The pad map step still read the centre columns of the
pad map from before the I/O cell and bond pad centres were added::

  KeyError: 'centre_x_um'

and the read-back of the GDS found a second top cell, a fill pass cell that
had placed no tile::

  handoff_gds: top cells ['FILL_Metal1_2x3_b', 'vcat_chip'], expected vcat_chip alone

The fill step now deletes its pass cells once their tiles are kept. The fill
of so06 was made again with it, with the same tile count on every layer
(Metal1 172,419 to TopMetal2 16,233), and ``make handoff`` then built and read
back every view::

  handoff_gds: top cell vcat_chip, 3420.0 x 3420.0 um as in the abstract, seal ring on 39/4 spans the die
  handoff_gds: notch (2149.44,2150.82;3099,3099) holds no drawn shape, and 358659 fill tiles

The drc check has not run on that GDS, whose tiles are those that it passed.
