==========================
Corsham-VCAT release 1.0
==========================

1 Content
=========

Release 1.0 is the four-group Corsham-VCAT (``NUM_GROUPS`` = 4): 63 VC-12
members in up to four virtually concatenated groups with LCAS, GFP framing,
a 16-bit POS-PHY Level 2 switch interface and SPI control, on one flat die of
3,420 x 3,420 um in IHP SG13G2 with 100 pads and 14 SRAM macros. The release
holds the RTL (frozen at 1ae7ebc), the testbench, the constraints of the
func, shift and capture modes, the flow scripts from synthesis to the sealed
and filled GDS, the project's own checks and the sign-off configuration. The
hand-off views are built by make and are not kept in the repository.

The views are listed below with the target that builds each.

======================================  ======================  ======================
View                                    Target                  Folder
======================================  ======================  ======================
GDS, LEF, Liberty at three corners,     ``make handoff``        ``build/handoff``
final netlist, SPEF at three corners,
SDC of each mode, scan table and scan
DEF, pad map, manifest
timing of each mode at each corner,     ``make mode-reports``   ``build/mode_reports``
IR drop with drop maps
every stage, own checks and the         ``make signoff``        ``build/signoff/full``
sign-off run
======================================  ======================  ======================

2 Verdict
=========

The release is **not signed off**. The last whole sign-off run, so07
(``make signoff`` on a clean clone of 80716f8), ended SIGNOFF OPEN, with 27
checks passed and the mutant check open. The release run of the sign-off
command (``--release``), which admits no open item, was not made, since it
cannot pass while the mutant bar is missed. The testbench of the release adds
checks after 80716f8, and run mut3 gives its design, bench, coverage and
mutant verdicts.

3 Figures
=========

The main figures are listed below, each with its run.

====================================  ==============================================  =========
Figure                                Value                                           Run
====================================  ==============================================  =========
worst setup slack, every mode         +0.862 ns (func, slow corner)                   so07
and corner
worst hold slack                      +0.101 ns (func, fast corner)                   so07
synthesized cells                     58,636                                          so07
placed cell area                      1,534,131 um2                                   so07
die                                   3,420 x 3,420 um, 11,696,400 um2                so07
workload power                        99.54 mW, 88.50 mW of it in the core            so07
static IR drop at workload power      VDD 0.327%, VSS 0.455%                          so07
IR drop at 1.25 x scan-shift power    VDD 0.59%, VSS 0.88%                            so07
IR drop at 1.25 x workload power      VDD 0.71%, VSS 0.94%                            mr01
payload fill of the workload          100.00%                                         so07, mut3
coverage, lines and branches          96.95% and 95.53%                               mut3
mutants, all modules and control      25 of 30 and 15 of 20                           mut3
DRC and LVS                           clean (drc 3 of 3, lvs 26 of 26)                so07
====================================  ==============================================  =========

4 Open items
============

The open items are listed below. Each stands in the sign-off configuration's
pending list or in the design review table.

=================================  ==============================================================
Item                               State
=================================  ==============================================================
mutants                            25 of 30 over all modules against 26; the survivors are read
                                   in the design review's introduction
planned size                       58,636 synthesized cells against the requirements' estimate of
                                   about 32,000, which no group count in range reaches
testbench time                     about 500 s for the four runs against the 40 s that gate
                                   simulation and mutants assume
gate simulation of the release's   not run; so07 ran the testbench of 80716f8 on both netlists
testbench
deskew read start (D28)            a fixed member that has not written its first byte is not
                                   waited for
delay fail after a LINE reset      restarting LCAS members never raise delay fail
(D14)
source cases (D27)                 a member failing after it joined and the RS-Ack timeout are in
                                   no run
Liberty revisions                  the flow, hand-off models and mode reports read revision 0.1.4
                                   of the kit's cell Liberty, the sign-off command revision 0.1.3
capture power                      not analysed
=================================  ==============================================================

5 Build and check
=================

A clean checkout builds every result with ``make signoff`` (about two and a
half hours on 15 cores with ``THREADS=6 SIGNOFF_JOBS=10``), then
``make handoff`` and ``make mode-reports`` on the same build folder. CI runs
``make ci`` on every landing. The tools the project needs are listed in the
README and the tool bindings in the tools description.
