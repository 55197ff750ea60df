==================================================
syn04: synthesis at four groups
==================================================

The group count moved from eight to four, the count in the accepted range of
4 to 16 that comes nearest the planned size. ``make synth THREADS=4`` ran on
the tree of commit bc40feb, which holds the four-group RTL (616623b) and the
delay fail fix (bc40feb). For the comparison the same synthesis script ran on
the RTL of 4750da6, the last commit at eight groups.

Result
======

Four groups take 10,770 cells (15.6%) and 3,176 registers out of the chip.
The totals of the flat synthesis are listed below.

==========  ==========  ========  ==========  ==============  ===================
Groups      Commit      Cells     Registers   Area (um2)      Estimated setup
==========  ==========  ========  ==========  ==============  ===================
8           4750da6     69,243    17,364      4,675,126       missed by 0.61 ns
4           bc40feb     58,473    14,188      4,444,383       missed by 0.56 ns
==========  ==========  ========  ==========  ==============  ===================

Both counts hold the 100 pads and the 14 macros, so the chip has 58,359
standard cells at four groups. Registers are all plain flops (no latches),
and 204 clock gates are instantiated in the RTL. The setup figure is the
synthesis estimate of the layout. Its worst path at both counts runs from
the ``rst_n`` pad to a reset pin of the POS-PHY transmit synchronizer, the
reset crossing that syn02 describes. The flow's equivalence step for the
synthesized netlist, run without the layout that it normally waits for,
proved the netlist equal to the RTL from reset in 15 s.

Cells by unit
=============

The flat netlist gives no unit for most of its logic cells, so each tree was
synthesized a second time with the module boundaries kept and logic still
optimized across them, and that netlist was counted by module. It gives
58,862 cells at four groups and 69,711 at eight, 0.7% above the flat counts,
with the same registers. Each unit's count includes its wrappers, so the
macros are counted in the units that own them. The units are listed below in
order of size at four groups, with the small fixed units and the glue last.

=================================  ========  ========  =======  =======  ===============================================
Unit                               Cells 8   Cells 4   Flops 8  Flops 4  What holds the size
=================================  ========  ========  =======  =======  ===============================================
LCAS sink (``vcat_lcas_sink``)     13,435    12,315    1,977    1,838    received and applied CTRL, SQ and MFI of the
                                                                         63 members in flops, and the evaluation over
                                                                         all 63 at every read boundary
Deskew position table and banks    5,818     5,806     2,842    2,838    written position of the 63 members (19 bits
(``vcat_deskew``)                                                        each), address and data registers beside the
                                                                         eight banks
LCAS source (``vcat_lcas_source``) 6,647     5,273     1,447    1,139    source code, SQ and MST of the 63 members,
                                                                         command and RS-Ack state of each group
Member window                      3,746     3,607     1,148    1,148    one byte of each member in each of two
(``vcat_gfp_source_window``)                                             halves (1,008 flops)
Deskew status                      3,540     3,199     873      640      restart marks and delay flags of the 63
(``vcat_deskew_status``)                                                 members, round values of each group
LCAS configuration and access      3,267     2,779     449      369      group, SQ and enables of the 63 members, the
(``vcat_lcas``)                                                          member access port
K4 drop (``vcat_k4_drop``)         2,673     2,667     576      576      drop slot pipeline and member flags
K4 add (``vcat_k4_add``)           2,909     2,659     365      332      add slot pipeline, BIP-2 of the 63 members
Deskew reader                      3,969     2,629     540      339      read position of each group, member search
(``vcat_deskew_reader``)                                                 in SQ order
GFP sink delineation               3,125     2,047     1,428    801      delineation, descrambler and pFCS state of
(``vcat_gfp_sink``)                                                      each group
GFP source writer                  2,806     1,995     582      350      open frame, pFCS and pointers of each group
GFP source reader                  2,359     1,695     766      445      scrambler and frame position of each group
GFP source buffers                 1,668     1,659     757      757      four macros, their ports and read registers
POS-PHY receive                    2,173     1,613     507      386      parked words of each group, crossing FIFO
Line interface                     1,542     1,538     483      483      crossing FIFOs, column counters
GFP source registers               2,317     1,434     805      417      counters of each group
GFP sink queues                    1,675     1,095     363      277      pointers and counts of each queue, the macro
GFP sink registers                 1,976     1,086     833      446      counters of each group
POS-PHY transmit                   785       742       271      255      crossing FIFO
K4 status                          331       254       55       55       register access to the context SRAM
Register file, SPI, BIST, clocks   1,117     1,105     297      297      fixed
Glue between units, pad ring       1,833     1,665     0        0        logic of ``vcat_core``, ``vcat_gfp_source``
                                                                         and ``vcat_k4`` outside their units, 100 pads
=================================  ========  ========  =======  =======  ===============================================

The units that hold the state of the 63 members (LCAS, deskew, K4 and the
member window) take 41,304 of the 58,862 cells at four groups (70%). They
lost 5,138 cells with the four groups, in their per-group parts such as the
LCAS source and the deskew reader, while the GFP units and the POS-PHY
halves, whose state is mostly per group, lost 5,550 of their 19,062. The
member units alone are above the planned 32,000 cells, so no group count in
the accepted range reaches the plan.

Testbench and lint at four groups
=================================

``signoff run signoff/vcat_chip.toml --only design,bench -j 4`` ran on the
tree of bc40feb with the testbench of 4750da6, which still uses eight groups
(453 s of runs). The design check
passed (14 of 14 items) and bench failed with 6 of 9 items. The runs are
listed below.

==========  =======  ==============================================================
Run         Verdict  Cause
==========  =======  ==============================================================
bist        pass
spi         fail     9 errors, all from eight-group expectations: ``FREE_BYTES``
                     reads 0x1000 (4,096 bytes) for groups 0 to 3 and 0 for groups
                     4 to 7 against 0x0800, and the write of group 5 to member 5
                     (0x0428) is refused, so it reads 0 against 0x0555
workload    fail     the members of groups 4 to 7 are refused at configuration,
                     so they stay unequipped (signal label 000) and their groups
                     carry nothing. Groups 0 to 3 deliver frames with none
                     errored or lost, and ``payload_fill_pct`` is 68.25
lcas        fail     as the workload: fixed groups short of payload members 40 ms
                     after provisioning, and unequipped members of groups 4 to 7
==========  =======  ==============================================================

The testbench at four groups has not run on this RTL yet, so no run here
measures the payload fill, the LCAS sequences or the reset cases at four
groups. Gate simulation, mutants, coverage and layout have not run at four
groups either, and equivalence has run only for the synthesized netlist.

With ``NUM_GROUPS`` set back to eight in a copy of the RTL of 0018f5d
(the same four-group changes, outside the repository), the testbench of
4750da6 passes all four runs: spi, bist, workload (``payload_fill_pct``
100.00) and lcas. The derived sizes therefore still give the eight-group
design. The same copy with a monitor of ``member_delay_fail`` gave the
figures of review row D14.

Verilator's lint with all warnings over the design's files, top
``vcat_chip``, with the kit's macro and pad models, gives 26 warnings at four
groups as on 4750da6, of which the same 5 are in the RTL (three unused
package sizes and two unused signals of ``vcat_core``). The RTL also lints
with the same 26 warnings when its group count is set back to eight.
