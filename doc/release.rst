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

6 After release 1.1
===================

The RTL of a627b52 carries the fixes listed below, made after release 1.1,
with the long runs receive_resets, realign, realign_v5 and sink_changes that
check them (records tb02 and tb03), which ``make scenarios`` runs on the RTL
outside CI. Its layout is signed off. Run so15, ``make signoff`` with empty
build and home folders on a clean clone of fd405aa, rebuilt every stage,
passed the project's own checks and the five long runs, and ended::

  SIGNOFF PASS vcat_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

so15 ran without the release bars, so the tree is not yet a release. Its
routed layout is byte for byte that of run so14. The hand-off views (run
ho15) and the timing and IR reports of each mode (run mr06) were built from
its database, and every hand-off view was read back.

=========  ==================================================================
Row        Change
=========  ==================================================================
D31        a receive request is no longer replayed after a CORE reset
D32        ``rx_prpa`` is low and no selection is taken from the start of a
           CORE reset
D33        after a word that ends a transfer without a mark, the next edge
           with ``rx_enb_n`` low is not a selection, also after a pause
D34        a member without K4 alignment or MFI is read as filler and never
           holds its group
D35        MFAS checks in the span of a drop FIFO reset are not counted, no
           V5 counts as missing until the drop FIFO has settled, and the
           recovery after such a reset is bounded at 18.4 ms
D36        a member of a fixed group that trails by more than 440 bytes fails,
           not the others
D37        a soft reset alone raises no line alarm
D38        an LCAS group applies each member's packet on its own, so a CRC-3
           error in one packet no longer holds the other members' changes
D39        the ADD of a member that arrives later than its group toggles
           RS-Ack once
D40        the testbench holds ``rst_n`` high for 320 ``core_clk`` cycles
           before the power-up reset, so that random starts are reset in
           two-state simulation (testbench only)
=========  ==================================================================

The figures of the layout of a627b52 are listed below, each with its run.

====================================  ================================================  =========
Figure                                Value                                             Run
====================================  ================================================  =========
worst setup slack, every mode         +1.108 ns (func, slow corner, a recovery check)   so15
worst hold slack                      +0.153 ns (fast corner)                           so15
synthesized cells                     63,527 (the sign-off command's count)             so15
placed cell area                      1,682,451 um2                                     so15
die                                   3,400 x 3,400 um, 11,560,000 um2                  so15
workload power                        108.7 mW, 97.63 mW of it in the core              so15, mr06
static IR drop at workload power      VDD 0.436%, VSS 0.415%                            so15
IR drop at 1.25 x scan-shift power    VDD 1.12%, VSS 0.82% at 1.25 x 39.75 mW           so15
IR drop at 1.25 x workload power      VDD 0.88%, VSS 0.94% at 1.25 x 97.63 mW           mr06
payload fill of the workload          100.00%                                           so15
coverage, lines and branches          97.78% and 96.78%, the design's own runs          so15
mutants, all modules and control      27 of 30 and 17 of 20, the design's own runs      so15
gate simulation                       the six runs from four starts on both netlists    so15
DRC and LVS                           clean (drc 3 of 3, lvs 26 of 26)                  so15
worst setup and hold, mode reports    +1.011 ns and +0.139 ns (Liberty 0.1.4)           mr06
====================================  ================================================  =========

The items below are open for that tree, besides those of section 4.

=================================  ==============================================================
Item                               State
=================================  ==============================================================
frames after a CORE reset          frames that the chip takes for a group before it carries
                                   payload again never reach the add bus, and the specification
                                   does not say so
release run                        no run with the release bars has been made on this tree
=================================  ==============================================================
