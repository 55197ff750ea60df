==========================
Corsham-VCAT release 1.2
==========================

1 Content
=========

Release 1.2 is commit eec89bc, the four-group Corsham-VCAT (``NUM_GROUPS`` =
4): 63 VC-12 members in up to four virtually concatenated groups with LCAS,
GFP framing, a 16-bit POS-PHY Level 2 switch interface and SPI control, on
one flat die of 3,400 x 3,400 um in IHP SG13G2 with 100 pads and 14 SRAM
macros. The release holds the RTL of a627b52, the testbench with its long
runs, the constraints of the func, shift and capture modes, the flow scripts
from synthesis to the sealed and filled GDS, the project's own checks and the
sign-off configuration. The hand-off views are built by make and are not kept
in the repository.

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
every stage, own checks, the long       ``make signoff``        ``build/signoff/full``
runs and the sign-off run
======================================  ======================  ======================

The RTL changes since release 1.1 (bd3e05e) are listed below by review row.
The long runs receive_resets, realign, realign_v5 and sink_changes check them
(records tb02 and tb03), and ``make scenarios`` runs them on the RTL outside
CI.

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

2 Verdict
=========

The release is signed off. Run so16, ``make signoff SIGNOFF_FLAGS=--release``
with empty build and home folders on a clean clone of 9738dfe, rebuilt every
stage, passed the project's own checks and the five long runs, and ran the
sign-off command with its release bars. Its 21 recorded figures equal, to the
record's precision, those that run so15 recorded on the same layout, and it
ended::

  SIGNOFF PASS vcat_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Commit eec89bc differs from 9738dfe only in the text of the specification,
the README and these notes. The routed DEF and the synthesized, placed and
final netlists of so16 are byte for byte those of so15, so the hand-off views
(run ho15) and the timing and IR reports of each mode (run mr06), built from
the database of so15, are those of this release. Every hand-off view of ho15
was read back.

Later commits change only documents and run records: specification sections
9.2, 11.3 and 12.3 and the bring-up order of the integration notes, after
the simulation probe pr01. Run so17, the same release run on a clean clone of
df3c7bd, rebuilt every stage with the figures of so16 and passed the
project's own checks and the long runs, and every check of the sign-off
command that ended passed. Its gate simulation and mutant check had not
ended when it was stopped at the end of the working session, so it gives no
verdict. The hand-off views (ho17) and mode reports (mr07) of its build give
the read-back lines and figures of ho15 and mr06.

Releases 1.1 (bd3e05e, release run so12) and 1.0 (49f6843, not signed off)
stay as they were recorded.

3 Figures
=========

The main figures are listed below, each with its run.

====================================  ================================================  =========
Figure                                Value                                             Run
====================================  ================================================  =========
worst setup slack, every mode         +1.108 ns (func, slow corner, a recovery check;   so16
and corner                            +1.240 ns between registers)
worst hold slack                      +0.153 ns (fast corner)                           so16
synthesized cells                     63,527 (the sign-off command's count)             so16
placed cell area                      1,682,451 um2                                     so16
die                                   3,400 x 3,400 um, 11,560,000 um2                  so16
workload power                        108.71 mW, 97.63 mW of it in the core             so16
static IR drop at workload power      VDD 0.436%, VSS 0.415%                            so16
IR drop at 1.25 x scan-shift power    VDD 1.12%, VSS 0.82% at 1.25 x 39.75 mW           so16
IR drop at 1.25 x workload power      VDD 0.88%, VSS 0.94% at 1.25 x 97.63 mW           mr06
payload fill of the workload          100.00%                                           so16
coverage, lines and branches          97.78% and 96.78%, the design's own runs          so16
mutants, all modules and control      27 of 30 and 17 of 20, the design's own runs      so16
gate simulation                       the six runs from four starts on both netlists    so16
DRC and LVS                           clean (drc 3 of 3, lvs 26 of 26)                  so16
worst setup and hold, mode reports    +1.011 ns and +0.139 ns (Liberty 0.1.4)           mr06
====================================  ================================================  =========

4 Open items
============

The open items are listed below. The testbench time also stands in the
sign-off configuration's pending list.

=================================  ==============================================================
Item                               State
=================================  ==============================================================
setup margin                       +1.108 ns, a recovery check; the worst path between
                                   registers (+1.240 ns) runs through the LCAS sink's boundary
                                   evaluation over all 63 members, which only an RTL change
                                   would shorten
testbench time                     the six runs took 1,867 s on the RTL in so16, against the 40 s
                                   that gate simulation and mutants assume; gate simulation
                                   ended 14,192 s and the mutant check 15,515 s after the
                                   sign-off command started
runs not yet in the testbench      a member dropped from the read for signal or delay fail below
                                   payload members, a DNU in the middle of a sequence, the sink
                                   rules of rows M1, M2 and M8, both soft resets together, RDI,
                                   undersize frames, a true V5 loss after the drop FIFO has
                                   settled, frames stored after a CORE reset and sent once the
                                   group carries payload again, a fixed group provisioned across
                                   a packet start (the last two only in probe pr01); the held
                                   value of ``anchored`` in the deskew reader has no test
first stored frame                 a group that starts to carry payload with a frame stored
                                   sends it with no idle frame ahead, so a far end that is
                                   hunting loses it (specification section 11.3, probe pr01)
unloaded cell                      ``rebuffer6617`` of the final layout drives no load after
                                   timing repair
Liberty revisions                  the flow, hand-off models and mode reports read revision 0.1.4
                                   of the kit's cell Liberty, the sign-off command revision 0.1.3
capture power                      not analysed
release run so17                   stopped before its gate simulation and mutant check ended
=================================  ==============================================================

5 Build and check
=================

A clean checkout builds every result with ``make signoff`` (4 hours 34 minutes on 15
cores with ``THREADS=6 SIGNOFF_JOBS=11``, run so16), then ``make handoff``
and ``make mode-reports`` on the same build folder. ``make signoff
SIGNOFF_FLAGS=--release`` holds the run to the release bars, and a release
run compares its figures with ``runs/signoff.csv``, which a whole run
without the flag writes. CI runs ``make ci`` on every landing. The tools the
project needs are listed in the README and the tool bindings in the tools
description.
