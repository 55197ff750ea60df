==========================
Corsham-VCAT release 1.1
==========================

1 Content
=========

Release 1.1 is commit bd3e05e, the four-group Corsham-VCAT (``NUM_GROUPS`` =
4): 63 VC-12 members in up to four virtually concatenated groups with LCAS,
GFP framing, a 16-bit POS-PHY Level 2 switch interface and SPI control, on
one flat die of 3,400 x 3,400 um in IHP SG13G2 with 100 pads and 14 SRAM
macros. The release holds the RTL with the fixes of review rows D28, D29 and
D30, made after freeze, the testbench, the constraints of the func, shift and
capture modes, the flow scripts from synthesis to the sealed and filled GDS,
the project's own checks and the sign-off configuration. The hand-off views
are built by make and are not kept in the repository.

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

The release is signed off. Run so12, ``make signoff SIGNOFF_FLAGS=--release``
with empty build and home folders, rebuilt every stage from a clean clone
(made at ea9a6d7 and brought to bd3e05e, which renews only the record, after
the flow and before the checks), ran the project's own checks, which all
passed, and the sign-off command with its release bars, whose figures lie
within 2% of those that run rc01 recorded on the same layout::

  SIGNOFF PASS vcat_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off views and the mode reports were built from the database of so12
by the scripts of 1088607, which differ from bd3e05e only in the
hand-off read-back (record mr03), and every view was read back.

Release 1.0 (commit 49f6843) stays as it was recorded, not signed off.

3 Figures
=========

The main figures are listed below, each with its run.

====================================  ================================================  =========
Figure                                Value                                             Run
====================================  ================================================  =========
worst setup slack, every mode         +1.104 ns (func, slow corner)                     so12
and corner
worst hold slack                      +0.146 ns (fast corner)                           so12
synthesized cells                     63,370                                            so12
placed cell area                      1,654,330 um2                                     so12
die                                   3,400 x 3,400 um, 11,560,000 um2                  so12
workload power                        107.19 mW, 96.15 mW of it in the core             so12
static IR drop at workload power      VDD 0.382%, VSS 0.414%                            so12
IR drop at 1.25 x scan-shift power    VDD 0.86%, VSS 0.57%                              so12
IR drop at 1.25 x workload power      VDD 0.84%, VSS 0.87%                              mr03
payload fill of the workload          100.00%                                           so12
coverage, lines and branches          97.43% and 95.97%, the design's own runs          so12
mutants, all modules and control      27 of 30 and 17 of 20, the design's own runs      so12
DRC and LVS                           clean (drc 3 of 3, lvs 26 of 26)                  so12
====================================  ================================================  =========

4 Open items
============

The open items are listed below. Each stands in the sign-off configuration's
pending list, the design review table or the integration notes.

=================================  ==============================================================
Item                               State
=================================  ==============================================================
setup margin                       +1.104 ns against +1.417 ns in so10; the worst path runs
                                   through the LCAS sink's boundary evaluation over all 63
                                   members, which only an RTL change would shorten
testbench time                     about 1,180 s for the six runs on the RTL against the 40 s
                                   that gate simulation and mutants assume; one start of the lcas
                                   run on the final netlist took 7,452 s in so12
runs not yet in the testbench      a member dropped from the read for signal or delay fail below
                                   payload members, a DNU in the middle of a sequence, the sink
                                   rules of rows M1, M2 and M8, both soft resets together, RDI,
                                   undersize frames
unloaded cells                     three cells of the final layout drive no load after timing
                                   repair
Liberty revisions                  the flow, hand-off models and mode reports read revision 0.1.4
                                   of the kit's cell Liberty, the sign-off command revision 0.1.3
capture power                      not analysed
=================================  ==============================================================

5 Build and check
=================

A clean checkout builds every result with ``make signoff`` (3 hours 31 minutes on
15 cores with ``THREADS=6 SIGNOFF_JOBS=13``), then ``make handoff`` and
``make mode-reports`` on the same build folder. ``make signoff
SIGNOFF_FLAGS=--release`` holds the run to the release bars, and a release
run compares its figures with ``runs/signoff.csv``, which a whole run
without the flag writes. CI runs ``make ci`` on every landing. The tools the
project needs are listed in the README and the tool bindings in the tools
description.
