=============================
Corsham-VCAT design review
=============================

The plan was reviewed against the requirements alone by reviewers who had no
part in it, who worked concrete cases through it and reported only faults that
they could show. The findings of the first review are rows R1 to R15, those of
a second review rows S1 to S5, the counterexamples of the two Murphi models of
LCAS rows M1 to M9, and faults found while writing the specification, the
reference model and the RTL rows D1 to D9. Faults found later by runs, probes
and reasoning are rows D10 to D20 and D22 to D40. Row D21 records the move to
four groups. That change of the architecture had an independent review of its own,
against the requirements and the changed specification and interface
description, and its findings are rows V1 to V8. Each row gives the failing
case, its severity, the fix now in the specification or the reason for none,
and the test or run that covers it.

The status column says whether the covering check exists, what it gave and in
which run. Testbench runs are named spi, bist, workload, narrow, lcas, rsack
and lcas_source, and other runs as in the run records. Run so12 is the release
run, ``make signoff SIGNOFF_FLAGS=--release`` with empty build and home
folders on a clean clone of ea9a6d7, which was brought to bd3e05e after the
flow and before the checks (that commit renews only the record, which the flow
does not read). It ended SIGNOFF PASS with 30 checks passed and frozen,
rebuilt, levels and faults not applicable. Its bench check ran the six runs of
the design description on the RTL (lcas from seed 13 with random reset
values), and its gate simulation ran the six runs from all ones and from three
random starts on the synthesized and on the final netlist. A row that says
that one of the six runs passes in so12 means all of that. The long runs
lcas_source, receive_resets, sink_changes and realign run on the RTL alone
through ``make scenarios``, outside CI and outside the coverage and mutant
checks. Until e078db0 they were an extra bench of the sign-off configuration,
which does not run at a release, so on the RTL of so12 lcas_source last passed
in ci11, as the run without a mutant of the mutant check on the RTL as Yosys
reads it (71429d3, the same RTL and testbench), and in the trial of e7221a5
(record tb01). Run so10, the last whole run before the RTL was changed after
freeze for rows D28, D29 and D30 (record tb01), is cited only where a row
gives the history of a fix.

Rows D31 to D40 and M9 cite records tb02 and tb03 and run so13, ``make
signoff`` on the layout of 4f6720c, which holds their fixes but the last one
of D35. so13 was stopped at the end of its session before its gate simulation
and mutant checks had ended. Its bench and coverage checks passed, and the
long runs still ran in them as an extra bench, so every run of the design
description and every long run passes on the RTL of 4f6720c. Run so15,
``make signoff`` with empty build and home folders on a clean clone of
fd405aa (the RTL of a627b52, which holds every fix, and the testbench with
the power-up of D40), ended SIGNOFF PASS with 29 checks passed, and the five
long runs passed beside it (record so15). Its bench and gate simulation
checks ran the six runs exactly as so12 did, so a row that says that one of
the six runs passes in so12 holds for so15 too. The other rows still cite
so12 and the mutant draw of so12, which so15 drew again. Run so16, the
release run of release 1.2 on a clean clone of 9738dfe (the RTL, testbench
and flow of so15), ended SIGNOFF PASS with 30 checks passed at the release
bars, rebuilt the layout of so15 byte for byte, and gave every figure of the
so15 column below, with the same six mutant survivors (record so16).

The figures of so12 and so15 that the rows cite are listed below.

===================  ==================================  ==================================
Check                so12                                so15
===================  ==================================  ==================================
bench                all six runs pass on the RTL,       all six runs pass on the RTL,
                     ``payload_fill_pct`` 100.00         ``payload_fill_pct`` 100.00
gate simulation      12 of 12 items, the six runs from   12 of 12 items, the six runs from
                     four starts on both netlists        four starts on both netlists
coverage             97.43% of lines and 95.97% of       97.78% of lines and 96.78% of
                     branches, against 90% each          branches, against 90% each
mutants              27 of 30 over all modules and 17    27 of 30 and 17 of 20, the same
                     of 20 in control logic, the         survivors
                     design's own runs alone
slack                51 of 51 items, worst setup         51 of 51 items, worst setup
                     +1.104 ns (func) and +1.723 ns      +1.108 ns (func) and +2.009 ns
                     (shift), worst hold +0.146 ns       (shift), worst hold +0.153 ns
other checks         crossings 12 of 12, sdc 34 of 34,   the same counts
                     electrical 28 of 28, drc 3 of 3,
                     lvs 26 of 26, rtl 7 of 7
scan shift           passes through all eight chains     passes through all eight chains
                     on the final netlist, 45,144 bits   on the final netlist, 45,216 bits
reset check          no unknown control output on the    the same
                     RTL and the synthesized and final
                     netlists
shift groups         3,761, 3,760, 3,760 and 3,760       3,767, 3,767, 3,767 and 3,766
                     scan flops of 15,041                scan flops of 15,067
shift skew           0.113 ns, against 0.6 ns            0.124 ns, against 0.6 ns
hold buffers         5.25% of cell area, against 10%     5.93% of cell area, against 10%
IR at shift          VDD 0.86% and VSS 0.57% at 1.25     VDD 1.12% and VSS 0.82% at 1.25
                     times scan-shift power              times scan-shift power
IR at workload       VDD 0.38% and VSS 0.41%             VDD 0.44% and VSS 0.41%
floorplan            passes on the placed design in      passes on the same layout in the
                     the clone of so12                   build of so14 (run ci14)
===================  ==================================  ==================================

Records mr03 and so15 (run mr06) give the timing of each mode at each
corner and the IR drop at 1.25 times the workload power on the databases of
so12 and so15. The reference
model's self test (52 checks) and the two Murphi models pass, both run on the
tree of 63bf2ad, and the model files have not changed since. The reference
model still makes a source decision at the packet start of an RS-Ack
timeout, which the RTL and the specification do not (D27).

The mutants check draws 30 mutants over all modules and 20 in control logic
from the text of each expression, so the fixes of D28 to D30 moved a few of
them. At the release bars only the design's own runs count, and in so12 they
caught 27 of 30 and 17 of 20 (the lcas run caught the popcount of the sink's
sequence count, the scan visit of ``visit_current`` and the applied CTRL
forced to IDLE, which survived in so10), and one mutant of each draw was
proved equivalent (a bit of the saturated payload index of the GFP sink, and
``s1_valid`` of the add-side K4 pipeline). Runs cf14 and so15, the mutant
check on the RTL of a627b52 with the testbench of c5407a4 and of fd405aa, each
caught 27 of 30 and 17 of 20, and their survivors and the two mutants proved
equivalent are the same as in so12. Each survivor was read against the RTL and
the mutated netlist that the check wrote. The verdict on each is listed below.

=========================================  ============================================
Survivor                                   Verdict
=========================================  ============================================
``held_index`` bit 0 of                    Changes no output while scan enable is low.
``vcat_gfp_sink_regs`` stuck at 1          It is read only while a queue event meets a
                                           stream event in one cycle. Stream events
                                           reach the counters in slot phase 4 and queue
                                           events in phase 1, and every register on
                                           both paths loads in every cycle and resets
                                           with the slot counter.
``visit_pass`` of ``vcat_lcas`` never      Changes no output. The register has no
reset                                      enable, so it is loaded at every edge, in
                                           reset too, and every reader also needs
                                           ``visit_valid``, which is reset and can
                                           first rise at the same edge that loads
                                           ``visit_pass`` with the design's value.
``row`` of ``vcat_line_add`` never reset   Changes no output. ``column``, ``framed``
                                           and ``running`` still reset, no output reads
                                           ``row`` before the first registered frame
                                           pulse, and that pulse forces the row to 0
                                           while ``framed`` is still 0.
bit 1 of the LINE soft reset count         Changes no output. From its load value of 63
inverted (control)                         the count still reaches 0 after 63 steps, so
                                           the pulse lasts 64 cycles.
``check_candidate`` of                     Changes no output. It reads only member
``vcat_deskew_status`` loaded in every     fields that load in phase 0 and hold through
slot phase but 3 (control)                 phase 5, and it is used only in phase 4.
``add_ok`` of a group never loaded         Can change an output, no test yet. An add
(``!visit_pass`` stuck at 0, control)      whose MST returns OK on that group would
                                           never complete, but the lcas run's far end
                                           reports its first add on group 2 as FAIL on
                                           purpose, and the MST of the second arrives
                                           only after the run ends. The long run
                                           lcas_source completes adds on OK, but it
                                           is not part of the mutant check.
=========================================  ============================================

One survivor of the so10 draw is no longer drawn and stays a weakness. The
held value of ``anchored`` in ``vcat_deskew_reader`` stuck at 1 can change an
output, and no run reaches it: it keeps the first read of a fixed group at
MFI 0, position 0 when its first candidate is already live. Every fixed group
of the runs loops back the chip's own add MFI, which starts at 0, and a probe
with the add MFI starting at 17 delivered no frame of group 1 with the
mutant. A test needs a far end that gives a fixed group a drop MFI other than
the chip's own. The rsack run catches bit 0 of an RS-Ack wait count stuck at
1, which no other run of the design description catches.

A POS-PHY null address, which three address bits cannot give, has no fix. At
four groups the addresses 4 to 7 serve as one, because ``tx_ptpa`` and
``rx_prpa`` are low there and transmit words are discarded. Per-group prefetch
on the LINE side of the receive path is not used, because the receive side
fetches on selection (specification section 12.4).

The review findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 25 23 12

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - critical
     - Shift groups staggered by clock delay lines of 2.5 ns. The scan flop's
       D checks carry no scan-enable condition, so a group 0 to group 3 path
       needs 10.7 ns of minimum delay in shift at the slow corner while the
       same path may take only 7.9 ns in func. No buffering meets both.
     - Stagger by whole pad cycles. The pad runs at 100 MHz in shift and a
       phase counter opens one group gate per edge, so each group shifts at
       25 MHz, 10 ns after the previous one. No lockup latch and no
       exception.
     - Shift-mode setup and hold in sign-off at every corner, scan shift
       simulation, shift groups check
     - Shift setup and hold pass at every corner in so12 (worst +1.723 ns and
       +0.146 ns). The scan shift simulation passes on the final netlist of
       so12 (R2). The shift groups check of so12 passes with 3,761, 3,760,
       3,760 and 3,760 scan flops against ceil(15,041/4) = 3,761
   * - R2
     - major
     - Scan enable from ``spi_mosi`` switched the stagger clock muxes.
       Falling at 5 ns it raced group 3's edge, and rising at 21 ns it gave
       group 3 an extra edge, so chains 6 and 7 unloaded one bit off.
     - Removed with R1. Group gates are clock gates whose enables are timed
       as gating checks, and the phase counter is held at zero while scan
       enable is low.
     - Scan shift simulation going shift, capture, shift with every unloaded
       bit checked
     - Passes on the final netlist of so12: 8 chains of 1,880 to 1,881 flops
       and 45,144 scan-out bits compared without error, none off its group
       edge, every input changed inside its shift window and each output
       strobed inside its window (the testbench of bc06956, first run in
       sc01 on the final netlist of so10). Seen to fail with swapped flops and
       swapped group gate enables when the check was written, and with inputs
       moved out of their windows (sc01)
   * - R3
     - critical
     - A CORE soft reset written over SPI cleared the CORE half of the toggle
       handshake. On release the CORE saw the still-set request as new and
       executed the write again, so the reset repeated or the last command,
       such as an LCAS add, was replayed.
     - Soft reset pulses come from a counter that only ``rst_n`` resets, and
       a reset handshake flop reloads from its synchronized partner on
       release.
     - Bench run spi: an access in the first SPI frame after each soft reset,
       with a configuration that the CORE reset must clear and the LINE reset
       must keep. A check of the pulse length and of writes run twice
     - spi passes in so12. The pulse length and a write executed twice are not
       in any run
   * - R4
     - major
     - A LINE reset alone in mid-traffic with the drop FIFO write pointer at
       9 (gray 01101) jumped to 00000. The CORE could read 01000, pop six
       stale words into contexts and deskew positions, and the far end saw
       MST = FAIL.
     - Each crossing FIFO is reset as a whole when either domain is reset,
       and its port stays blocked until both halves are out of reset (see
       also S2).
     - Bench run lcas: ``rst_n`` for 4 ``line_clk`` periods (206 ns) from a
       random start with the switch sending, swept over 16 ``core_clk`` offsets
       of an SPI write and 12 of a transmit transfer, each followed by an
       access, then a LINE soft reset and a CORE soft reset alone in
       mid-traffic. Reset check (four-state)
     - lcas passes in so12. The reset check passes on the RTL and on the
       synthesized and final netlists of so12, with ``rst_n`` held 3
       ``line_clk`` periods (154.32 ns) and no unknown output. Not in any run:
       ``rst_n`` at its minimum length in traffic, a soft reset in each cycle
       of a crossing transfer, both soft resets together, and a soft reset from
       a random start
   * - R5
     - major
     - With ``rst_n`` released while the SPI master is idle, a synchronized
       SPI reset released only on the second ``spi_clk`` edge of the first
       frame, so the first command after every reset lost two bits.
     - The SPI frame logic is cleared while ``spi_cs_n`` is high and released
       when it falls. This reset is declared with its crossing scheme.
     - Bench run spi: the first access in the first cycle after ``rst_n`` and
       after each soft reset. Bench run lcas: an access after each reset of its
       two sweeps
     - spi and lcas pass in so12
   * - R6
     - major
     - (a) A switch that pauses one group for 0.4 ms fills its 64-byte queue
       quickly, the reader skips the group, and after 0.38 ms the earliest
       member overwrites unread deskew bytes. (b) A member that stops writing
       after a failure stalls its whole group under the all-members-written
       rule until the buffer overflows.
     - A full queue ends the current frame with ``rx_err`` and drops its
       rest. A failed member is read as filler until LCAS removes it.
     - Bench run lcas: group 1 held off by the switch for 0.5 ms, and a member
       of group 0 failing in mid-traffic while every other group must deliver
       two more frames. Model self test covers (b) at multiframe resolution
     - lcas passes in so12. Group 1 ends a frame with ``rx_err`` and then
       delivers again, and group 0 ends a frame with ``rx_err`` while its
       failed member reads V5 failure. The reference model's self test, run on
       the tree of 63bf2ad, passes (b)
   * - R7
     - major
     - A 2,100-byte frame filled a 2,048-byte share before its end arrived.
       Store and forward could not start it, ``tx_ptpa`` stayed low and the
       group stopped for good.
     - Largest frame 1,600 bytes. Longer frames are dropped as they arrive
       and counted.
     - Bench run lcas: two oversize frames of 1,601 to 2,001 bytes from the
       switch on group 1, followed by normal frames that the receive scoreboard
       requires in order, and two client frames of 1,601 and 2,003 bytes and
       eight payload areas with a PLI of 1 to 8 from the far end on group 0
     - lcas passes in so12. Group 1's OVERSIZE_DROPS reads exactly 2 after its
       two oversize frames. Each far-end oversize frame reaches the switch as
       its first 1,600 bytes ending with rx_err, the sink's OVERSIZE count of
       group 0 rises by exactly 2, no byte of the short payload areas reaches
       the switch, DROPPED rises by exactly 8, and the group's next frames
       arrive whole and in order. These checks were seen to fail with each
       count expected one higher, with one byte of an oversize frame changed
       and with the PLI 8 area made PLI 12 (trials of 060b2be). PLI 1 to 3
       carry no payload header and PLI 7 carries the bytes that bring the
       descrambler back in step, so the length rule alone is shown by PLI 4, 5,
       6 and 8
   * - R8
     - major
     - Back-to-back 2,000-byte frames with a 64-byte burst. When frame A
       ended 56 bytes were free, ``tx_ptpa`` stayed low with 16 bytes of
       frame B missing, and the group sent idle frames for ever.
     - Largest frame 1,600 bytes, and ``tx_ptpa`` rule of the specification
       (specification section 12.3, see also S4).
     - Bench run workload with longest frames on the largest group,
       ``payload_fill_pct`` at least 99%
     - Passes in so12 with ``payload_fill_pct`` 100.00, back-to-back 1,600-byte
       frames on group 0 (16 members), and no transmit frame aborted or lost to
       overflow
   * - R9
     - minor
     - An ``rx_prpa`` threshold of 128 bytes on a 64-byte queue never rose
       during a long frame, and the group stalled into the deskew margin.
     - ``rx_prpa`` on a burst, an end of frame or a full queue, with the
       burst smaller than the queue less the words in flight.
     - Bench run workload with frames of up to 1,600 bytes on three of the four
       groups, and a switch that polls slowly
     - workload passes in so12, so ``rx_prpa`` rises within long frames. The
       switch model polls round robin and takes a ready port at once, so slow
       polling is not in any run
   * - R10
     - minor
     - The first plan gave 22 ms to the first packet. The first whole K4 bit
       2 packet comes after 32 to 48 ms, so runs sized on 22 ms ended before
       any data flowed.
     - The bit 2 history is kept while hunting, which bounds the first packet
       at 31.5 ms from the first K4 byte.
     - Model self test (first packet within 63 multiframes), bench run workload
       prints the time to the first delivered frame
     - Reference model passes (tree of 63bf2ad). In so12 the workload delivered
       its first frame 33.95 ms into the run, and passes
   * - R11
     - major
     - SRAM inputs need 0.85 to 1.05 ns of hold at the slow corner on about
       3,700 pins. Two delay cells a pin would take 7% to 14% of cell area
       against the 10% hold buffer limit.
     - Each macro is clocked about 0.8 ns ahead of its own registers, and the
       mask bits of a byte lane share a register.
     - Hold buffer area check of the ECO stage, hold slack in sign-off at every
       corner
     - Hold buffers take 5.25% of cell area in so12, against 10%. Hold passes
       in every mode and corner in so12, worst +0.146 ns. Capture hold missed
       by 0.312 ns on 10 scan-in paths in so03, until the fix of D18
   * - R12
     - major
     - Eight 512x64 banks stacked in one column took 2,171 um, and with the
       context SRAM and sink FIFO 2,514 um of a 2,440 um core. Two such
       macros did not fit across the west arm (1,649 against 1,627 um).
     - Floorplan redrawn from the macro sizes (specification section 14.3).
     - Floorplan check of macro legality, keep-outs and pin sides on the placed
       design, and the macros and placement checks of sign-off
     - The floorplan check passes on the placed design in the clone of so12,
       and the macros and placement checks pass in so12
   * - R13
     - minor
     - A 3.2 mm die gave 32 slots a side. The south needed 30 signals and a
       core pair with no room for I/O supply beside 23 outputs into 10 pF,
       and the core-facing east had 21 slots for 20 signals.
     - The die is at least the 3.36 mm that the pad ring needs, with two I/O
       supply pads on the south and on the east.
     - Pad map and floorplan check
     - The floorplan check of pad sides passes in the clone of so12. The die of
       so12 is 3,400 um with an 81 um pad pitch (D3, V3)
   * - R14
     - minor
     - No unit generated V5, J2 or N2 on the add side, so a far-end sink
       seeing signal label 000 reported the member unequipped.
     - The K4 unit originates the whole VC-12 path overhead and checks V5 on
       the drop side.
     - Bench runs workload and lcas check V5 (BIP-2, signal label, RFI), J2, N2
       and both K4 bits of every member on the add bus. The workload sends one
       BIP-2 error on every member and checks that exactly one REI answers each
     - workload and lcas pass in so12. RDI is not checked in any run
   * - R15
     - minor
     - ``rst_n`` during memory BIST drops A_BIST_EN one cycle after a BIST
       access, which the macro datasheet forbids.
     - No fix is possible for an asynchronous reset. Memory contents after a
       reset are undefined, and BIST restarts from its first step.
     - Bench run bist: reset during BIST, then a full BIST run passes
     - bist passes in so12
   * - S1
     - major
     - A member being added that arrives later than its group joins at a
       packet boundary before it has written that position, so the reader
       mixes its stale bytes into the group.
     - Its delay is checked to fit before MST = OK, the read order changes at
       the packet boundary, and the group's read position waits there until
       the joining member has written it (specification section 9.5).
     - Model self test (later member added hitlessly), Murphi model of the LCAS
       packets, bench run lcas with a member added 408 bytes (1.5 ms) later
       than its group
     - lcas passes in so12. The joining member is waited for, neither read nor
       in delay fail before its boundary, and read after it, with no frame of
       its group lost. The reference model and the Murphi models pass (tree of
       63bf2ad)
   * - S2
     - major
     - A soft reset of one domain asynchronously cleared crossing FIFO flops
       that feed running logic in the other domain, in the middle of a
       transfer.
     - A soft reset is synchronized into the running domain, which blocks its
       port and clears its own half synchronously. ``rst_n`` keeps
       asynchronous assertion.
     - Bench run lcas: each soft reset alone in mid-traffic
     - lcas passes in so12. A soft reset in each cycle of a crossing transfer
       is not in any run
   * - S3
     - major
     - After a LINE-only reset in mid-frame, the source resumed in the middle
       of a transmit frame and the receive side delivered a shortened frame.
     - The source discards the open transmit frame and every word until the
       next ``tx_sop``. The receive side discards the rest of an interrupted
       frame and resumes at a frame start.
     - Bench run lcas: LINE soft reset in mid-traffic, with the switch model
       failing a frame that arrives short without ``rx_err`` and an ``rx_sop``
       inside an open frame
     - lcas passes in so12, as it has since the fixes of D11 and D12
   * - S4
     - major
     - ``tx_ptpa`` taken from the smaller of the burst and the open frame's
       remaining bytes let a burst that ends one frame and starts the next
       overflow the share, because the bus has no ``tx_stpa``.
     - ``tx_ptpa`` is asserted only when a full burst plus the words in
       flight fits (specification section 12.3).
     - Bench run workload: bursts across frame ends, with the share overflow
       and aborted frame checks
     - workload passes in so12. It requires a burst across a frame end and
       reads no aborted frame and no overflow
   * - S5
     - minor
     - ``drop_spe`` was not defined for a V3 that carries data, and the
       framer's J1 position was free, so the drop column counter could not
       find the members.
     - ``drop_spe`` is high only on VC-12 bytes, including a V3 that carries
       data, and the framer delivers the VC-4 with J1 at row 0, column 9
       (AU-4 pointer 522).
     - Bench run workload: one negative and one positive TU-12 justification,
       with the member alarms checked clear
     - workload passes in so12. Both justifications are made and both members'
       alarms read clear. Not yet seen to fail on a bad input
   * - M1
     - major
     - A member that failed and recovered still held a stale SQ at the sink,
       and its MST = OK completed the ADD of another member with the same SQ.
     - A member that was in signal fail is stale. It claims no SQ, and its
       MST reads FAIL, until a packet that it sent after repair has been
       applied, or has been received and is no change from its applied CTRL
       and SQ (specification section 9.5, rule 1).
     - Murphi model of the control packets. The bench case is not in any run
     - Murphi model passes (tree of 4f6720c). Not in any run of the testbench,
       in which no failed member recovers
   * - M2
     - major
     - With RS-Ack toggled on every change, a recovered member produced a
       second toggle, which the source took as the acknowledgement of its
       next change.
     - RS-Ack toggles only for changes of members that are not stale
       (specification section 9.5, rule 2).
     - Murphi model of the control packets. The bench case is not in any run
     - Murphi model passes (tree of 4f6720c). Not in any run of the testbench,
       in which no failed member recovers. The lcas run checks only
       that RS-Ack toggles after an add and a remove
   * - M3
     - major
     - With rule M2, an ADD completion whose only visible change was on a
       member that failed and recovered was never acknowledged, and the group
       waited for ever.
     - EOS moving between NORM members counts as a change, and the source
       ends a wait after 15 packets without a toggle, longer than the round
       trip of about four packets (specification sections 9.4 and 9.5, rule
       3).
     - Murphi model of the control packets. Long run lcas_source for the
       timeout
     - Murphi model passes (tree of 4f6720c). The source's timeout is in the
       long run lcas_source, which passes in ci11 and tb01: a wait that no toggle
       ends times out at the 16th packet start after the change, with the
       alarm. The sink rule that EOS moving between NORM members toggles RS-Ack
       is in no run of the testbench
   * - M4
     - major
     - After a timeout the source used an MST sent before the far sink had
       seen the change, and completed an ADD on another member's status.
     - MST received while a group waits is discarded, except in the packet
       that carries the toggle, and every MST held is discarded at the start
       of a wait and at a timeout (specification section 9.4).
     - Murphi model of the control packets. Long run lcas_source: MST OK
       sent by the far end while the group waits with no toggle
     - Murphi model passes (tree of 4f6720c). lcas_source passes in ci11 and tb01: the
       MST OK that the far end sends for an ADD member in far packets 0 and 8
       while its group waits is not used, the member stays in ADD through the
       timeout and joins on the status received after it, and MST OK reads 0
       after each change. The discard at the timeout itself has nothing to
       discard in that run
   * - M5
     - major
     - A CRC-3 loss on an idle member made it stale, so its later ADD was
       never acknowledged.
     - Only signal fail, never a lost packet, makes a member stale
       (specification section 9.5, rule 5).
     - Murphi model of the control packets. The bench case is not in any run
     - Murphi model passes (tree of 4f6720c). Not in any run of the testbench.
       The lcas run discards one packet by a CRC-3 error only on a
       member of a fixed group
   * - M6
     - major
     - A member going from EOS to DNU cleared the EOS flag, which toggled
       RS-Ack without a change of the read order.
     - NORM and EOS are compared only between two NORM or EOS words
       (specification section 9.5, rule 4).
     - Murphi model of the control packets. The bench case is not in any run
     - Murphi model passes (tree of 4f6720c). Not in any run of the testbench
   * - M7
     - major
     - A register access to the context SRAM in c2 overwrote a word between
       its read and its write-back, and one in c4 met the write-back in the
       same cycle.
     - Context access only in c5, as a single masked slice write
       (specification section 7.2).
     - Murphi model of the drop slot, bench run spi (context writes against
       tracked neighbours)
     - Murphi model passes (tree of 4f6720c). spi passes in so12
   * - M8
     - major
     - A boundary that took a group's pending command cleared a new command
       written in the same cycle, so the command was lost.
     - A command written in the cycle of the boundary is kept (specification
       section 9.4).
     - Murphi model of the drop slot. The bench case is not in any run
     - Murphi model passes (tree of 4f6720c). Not in any run of the testbench.
       The lcas run writes commands to the chip's source while a group
       waits (D25), but none in the cycle of a boundary
   * - M9
     - major
     - With each member's packet applied on its own (row D38) and RS-Ack
       toggled at once, a remove whose packet on the removed member was lost
       toggled RS-Ack for the renumbered member alone, and the MST sent with
       that toggle let the source complete an ADD on the removed member's
       status.
     - RS-Ack toggles only at a boundary at which every waited member has
       delivered its packet, once for all changes applied since the last
       toggle (specification section 9.5, rule 2).
     - Murphi model of the control packets; long run sink_changes for
       the held toggle
     - Murphi model passes (tree of 4f6720c). sink_changes passes on the RTL of
       4f6720c with the remove's toggle one boundary late (tb02)
   * - D1
     - major
     - At a packet boundary the reader waited for every aligned member of a
       group, including one whose delay did not fit. In the reference model a
       member 680 bytes later than its group stopped the group for good,
       because the waiting let the other members overwrite their unread
       bytes.
     - The reader waits only for live members and for members whose MST is
       OK. A member that does not fit is never waited for, and is read as
       filler if its packets put it in the order.
     - Model self test (late member stays ADD, group unharmed). The bench case
       is not in any run
     - Reference model passes (tree of 63bf2ad). The lcas run adds only a
       member that fits (408 bytes), so a member that does not fit is not in
       any run
   * - D2
     - major
     - A packet spans 4,352 bytes, 8.5 times a member's 512-byte deskew area.
       A byte index taken from the aligned position alone jumps by 256 at
       every packet boundary, so half a buffer of unread bytes is
       overwritten.
     - The byte index is (aligned + 256 (MFI mod 2)) mod 512, the position in
       the 512 ms multiframe modulo 512.
     - Model self test (buffer index against the absolute position), bench runs
       workload and lcas
     - Reference model passes (tree of 63bf2ad). workload and lcas pass in
       so12. Neither run records whether its delivered data cross a packet
       boundary
   * - D3
     - minor
     - The kit's supply pads break its rules where they abut another pad. The
       south side uses all 34 of its slots, and at an 80 um pitch no filler
       fits between a supply pad and its neighbour.
     - No two supply pads sit in neighbouring slots, and a supply pad has a
       signal pad beside it only where the pitch leaves room for a filler
       (specification section 2). At four groups the 3,400 um die gives an 81
       um pitch, which leaves 1 um between pads for a filler (specification
       section 14.2).
     - Pad map and floorplan check, DRC in sign-off
     - DRC passes in so12 (3 of 3 items) at the 81 um pitch, and the floorplan
       check passes in its clone. The 1,248 markers of the kit's recommended
       rule Pad.fR, where a bond pad meets its I/O cell, lie inside the kit's
       cells and are not counted by the sign-off command (gds01)
   * - D4
     - minor
     - The MST of SQ *s* is sent only in packets whose MFI mod 8 is *s* div
       8, so an add can wait up to 8 packets (128 ms) for its MST, beyond a
       short LCAS run.
     - None in the design, since the format is standard. The lcas run uses SQ
       values whose MST arrives within a few packets.
     - Bench run lcas, which checks the MST of SQ 8 to 15 returned in the
       packet with MFI 1
     - lcas passes in so12
   * - D5
     - minor
     - After HUNT, when the PRESYNC frame was an idle frame, the descrambler
       has not seen 43 bits of the previous payload area, so the first client
       frame can arrive with a pFCS error.
     - None in the design, since the scrambler is self-synchronous by
       standard. The workload's measurement window starts after the first
       delivered frame of every group.
     - Model self test of descrambler synchronization, bench run workload
     - Reference model passes (tree of 63bf2ad). workload passes in so12, with
       its window after the first delivered frame of every group
   * - D6
     - major
     - The K4 unit delivers the first received MST bit (the lowest SQ of the
       packet's octet) as ``pkt_mst[0]``, while the LCAS controller read the
       MST of SQ *s* from ``pkt_mst[7 - s mod 8]``. Every member would take
       the status of another SQ of its octet, so an ADD could complete, or a
       NORM member go to DNU, on another member's status.
     - The specification fixes the internal order: ``pkt_mst[i]`` is the MST
       of SQ 8 (MFI mod 8) + *i*, as ``tx_mst`` is indexed (specification
       section 8.3), and ``vcat_lcas`` reads it so.
     - Bench run lcas, which checks the MST that the chip sends for SQ 8 to 15
       in its packet with MFI 1, and the chip's source acting on the received
       MST of SQ 0 (D25)
     - Fixed in ``vcat_lcas``. lcas passes in so12. Its far end reports SQ 0 OK
       to the chip's source in one LCAS group, which completes the ADD, and
       FAIL in the other, which keeps the member in ADD. No run checks a
       decision on the received MST of another SQ
   * - D7
     - minor
     - After a LINE soft reset the K4 unit makes no deskew write for 16,384
       drop bytes (0.93 ms), and every member then restarts in the deskew,
       read neither as data nor waited for until its group reaches a packet
       start. A group can therefore deliver nothing for up to about 17 ms,
       while the lcas run expects frames within 3 ms of the reset.
     - None decided. The specification states the gap (sections 4.2 and
       10.4). Either the restart keeps members whose K4 alignment survived
       the reset, or the run waits one packet.
     - Bench run lcas (LINE soft reset in mid-traffic)
     - The specification states the gap and bounds the time until groups are
       read again at 18.4 ms (sections 4.2 and 10.4). The lcas run holds the
       fixed groups to delivery within 22 ms of the LINE reset and the LCAS
       groups to leaving the read, and passes in so12, and the realign run
       holds groups of 4 and 5 members to delivery within 19 ms (tb02). An LCAS group read again after a LINE reset, about
       50 ms later, is not in any run
   * - D8
     - major
     - The plan gave 32,000 cells and a 2.44 mm core. Synthesis gave 139,756
       instances in syn01 and 65,732 in syn02 (65,618 standard cells), so the
       L at 52% grows to 6.63 mm2 and the die to 3.50 mm.
     - Units reworked for area between syn01 and syn02. The core and die are
       derived from the measured area (specification section 14). The group
       count went to four later (D21).
     - Synthesis runs, floorplan stage and floorplan check
     - so12 records 63,370 synthesized cells at four groups, about twice the
       requirements' estimate of 32,000. The specification now sizes the design
       from the synthesized count at four groups (section 14.1). The 3,400 um
       die and the core are derived from the measured area, the size check
       passes in so12, and the floorplan check in its clone
   * - D9
     - minor
     - The SRAM enables are off in both test modes, so the flops that
       register SRAM read data capture an unknown value, and an unmasked
       pattern fails at unload.
     - None in the design, because the requirements force the enables off.
       Patterns mask these flops (specification section 5).
     - Scan shift simulation, which counts them
     - The scan shift simulation of the placed netlist of so07 counted 1,716
       such flops (integration notes, section 8.3). No pattern generator has
       run on the design
   * - D10
     - major
     - A far-end LCAS group of 6 members started with 4 of them in the lcas run
       before 5bd487c. Two members had no whole packet yet at the group's first
       read boundary, so nothing waited for them, and the group read a packet
       in the wrong order.
     - A group that reads no member yet starts only at a boundary whose packets
       name a whole sequence (specification section 9.5). Fixed in
       ``vcat_lcas_sink`` (5bd487c).
     - Bench run lcas, whose two far-end LCAS groups are in service before the
       sink starts
     - lcas passes in so12
   * - D11
     - major
     - After a LINE reset alone the receive side drains the rest of each cut
       frame. A drain that read the last word of a queue, an end of frame, left
       the queue counted as ready for the three cycles until that end left its
       count, so ``rx_prpa`` stayed high with nothing to send and a selection
       waited milliseconds for a word.
     - An end of frame counts toward readiness only while the queue holds a
       word (specification section 12.4). Fixed in a164e3e.
     - Bench run lcas: LINE soft reset in mid-traffic, with the switch model
       failing a selection after ``rx_prpa`` that gets no word
     - lcas passes in so12. The lcas errors before and after this fix are given
       under D12
   * - D12
     - major
     - Bytes lost in a drop FIFO reset could shift a member's K4 bit 2 history,
       so a packet was assembled from bits before and after the reset. About
       one such packet in eight passes CRC-3, with a wrong MFI, SQ and CTRL.
     - Every member voids its history while the drop FIFO is not ready, and no
       K4 packet is taken across the reset (specification section 8.4). Fixed
       in a164e3e.
     - Bench run lcas (LINE soft reset in mid-traffic)
     - lcas passes in so12. With D11, its errors fell from 7,595 in so02 to 4
       in so03, all on bench expectations
   * - D13
     - minor
     - A LINE reset that comes while the first or last word of a frame is still
       in the receive crossing FIFO can give the switch a closing word with no
       open frame, or no closing word for a frame that it saw start, because
       the CORE knows a frame as open from the words that it has pushed.
     - None. The specification states the caveat and what the switch must do
       (section 4.2) and keeps it open (section 18). A reset aligned to
       ``line_clk`` with bookkeeping of the words in the crossing would remove
       it.
     - Found by reasoning. Not in any run
     - Open. The single LINE reset of the lcas run, which passes in so12, did
       not meet the case, since its switch model fails on a word outside a
       frame and on an ``rx_sop`` inside an open frame
   * - D14
     - minor
     - Members of an LCAS group that restart after a LINE reset show DNU and
       are not read, but never raise delay fail, while the specification says
       that a restarting member reports delay fail and so MST = FAIL (section
       10.4).
     - Settled in specification sections 4.2 and 10.4 (704dbad). After a reset
       of the drop FIFO a restarting member is in delay fail for 3.2 to 6.4 us,
       goes to DNU and keeps claiming its SQ, so the MST that the chip sends is
       unchanged, except in the two cases that section 10.4 states. An LCAS
       group waiting to start kept its read position while its members wrote
       past it, so they exceeded the 440-byte limit once per packet for up to
       1.5 ms; the read position of such a group now moves on once its leader
       is 408 bytes in (8cb1410)
     - Bench run lcas after its LINE reset: every LCAS member in DNU, waited
       for, not read and out of delay fail, delay fail polled for 21 ms, and
       the MST of the LCAS groups in the chip's add packets up to the first
       packet that carries SQ 0 to 7
     - lcas passes in so12. On the RTL of a1cc43e the delay fail poll fails
       (LCAS member 21 in delay fail 16.08 ms after the LINE reset), and the
       MST check failed on every RTL until the MST octet fault was fixed (D30).
       The check of DNU, waited and not read after the reset has not been seen
       to fail. The two exceptions of section 10.4 (members that straddle a
       packet start, and an MST pass inside the restart) are in no run
   * - D15
     - major
     - The shift SDC found the group gates by a pattern that also matched
       functional clock gates in generate blocks named ``g_group`` of the GFP
       source registers, so their flops were timed as members of the wrong
       shift group. A scan-in path missed shift setup by 1.49 ns in so02.
     - The pattern starts at the clock and reset unit and must find exactly one
       gate per group (3b18e04).
     - Shift-mode setup and hold and the SDC check in sign-off
     - sdc (34 of 34 items) and shift setup and hold at every corner pass in
       so12 (worst +1.723 ns and +0.146 ns)
   * - D16
     - major
     - Synthesis merged the reset bypass of the test modes, written as logic,
       into the reset tree, so ``rst_n`` stayed on the reset pins of about
       8,700 flops in func mode and the crossing check failed on it (crossings
       check on the netlist of so01).
     - The bypass is a kept mux cell, so ``test_mode`` at 0 blocks ``rst_n``
       (a7eae2e).
     - Crossing check in sign-off
     - crossings passes in so12 (12 of 12 items)
   * - D17
     - minor
     - The simulator misread run-time indexed part-select writes in the netlist
       that Yosys writes from the RTL, so the spi run failed on the RTL as
       Yosys reads it (mutants check of so01, 0x0556 read for 0x0555 at address
       0x0428).
     - Such writes in ``vcat_lcas``, ``vcat_lcas_sink`` and
       ``vcat_deskew_status`` (5bd487c) and in ``vcat_posphy_rx`` (a164e3e) are
       coded as loops over constant selects.
     - The run of the mutants check without a mutant, on the RTL as Yosys reads
       it
     - The mutants check passes in so12 (27 of 30 and 17 of 20 caught), with its run without a
       mutant on the RTL as Yosys reads it
   * - D18
     - major
     - In func mode the SDC disabled the scan data pins of the chain heads,
       which left their checks under the ``line_clk`` to ``core_clk`` maximum
       delay, so functional setup missed by 20.34 ns on 8 chain heads in so03.
     - The clock-to-SCD check arcs of the head flops are disabled instead
       (c2960e4).
     - Functional setup in every whole sign-off
     - Passes in so12: slack 51 of 51 items (setup +1.104 ns, hold +0.146 ns)
       and electrical 28 of 28. It first passed in so04, the ``make signoff``
       run of f1f71d6
   * - D19
     - minor
     - After a reset, ``MEMBER_STATUS`` bit 11 (delay fail) reads 1 for every
       member that was never provisioned, while the register table of the
       interface gives it a reset value of 0. Found by the spi run's new
       check of every status register after reset.
     - The deskew status masks delay fail with the member's sink enable, so
       an unprovisioned member reads 0 after reset and later (bc40feb). A
       member with its sink disabled has no written position, so the check
       failed it in every round. The LCAS sink sees no change, because such a
       member is in signal fail and out of every table.
     - Bench run spi: bits 11 to 0 of MEMBER_STATUS of every member after rst_n
       and after each soft reset
     - Covered. The spi run checks MEMBER_STATUS of all 63 members against
       0x0400 (delay fail 0) after rst_n, after the CORE soft reset (taken with
       members 4 to 11 sink-enabled) and after the LINE soft reset, and passes
       in so12. The check after rst_n has held bit 11 since 6d0c43a, and the
       checks after the soft resets were added in d1696fe. Expecting delay fail
       at 1 failed on every member at all three points (189 errors)
   * - D20
     - major
     - The lcas run passed from seed 7 but failed from other seeds of the
       simulator, which also reseed the testbench. At eight groups seed 2 gave
       no frame of group 0 within 6 ms and a stalled group 3 (RTL), and the
       gate simulation of so04 failed from seeds 1 and 2 (a cHEC error in sync
       on add group 5 at 70.2 ms, or group 3 stalled after a member of group
       0 failed). At four groups seed 2 gave a cHEC error in sync on add group
       1 at 70.16 ms, and seed 13 no frame of group 2 within 6 ms. Each of
       these fails the same from a start of zeros, of ones and at random.
     - Two causes, neither in the start state. First, the add checker of the
       testbench stayed in SYNC for 5.7 us after the CORE soft reset, while
       the chip drives ``add_data`` low from the reset on, and it took the
       zero bytes for a core header. The add checks are now held from before
       the reset write until the reset is over (4cb0006). Second, a window of
       scrambled payload passed the cHEC by chance while group 2 hunted, so
       its sink went to PRESYNC with a PLI of 46,854 and waited 28.7 ms for
       the next header. Section 11.5 allowed it. HUNT now takes a header
       only with a PLI of at most 1,608 bytes, in the RTL and the
       specification. The eight-group failures were not probed. The cHEC
       error of so04 at 70.2 ms matches the first cause in time and message,
       and the silent groups match the second.
     - Bench run lcas from seed 13, the start of the second cause (design
       description); seed 2 run alone on the same binary; gate simulation
       from three random starts and all ones
     - Both causes fixed, the first in the testbench (4cb0006) and the second
       by the HUNT rule of the RTL. lcas passes in so12, from seed 13 on the
       RTL. Seed 2 run alone passed on the build of the bench check bt3 and in
       the trial of d91d80e (D26). The descrambler history fault that the
       probes found is row D24
   * - D21
     - major
     - At eight groups synthesis gives 69,243 cells against the planned
       32,000 (RTL of 4750da6, beside syn04). The requirements accept 4 to 16
       groups and ask for the count nearest the plan.
     - Four groups (616623b). The group index width follows the group count,
       while the POS-PHY address and the register group fields stay 3 bits,
       so addresses 4 to 7 have no group: ``tx_ptpa`` and ``rx_prpa`` are low
       there, a transmit transfer is discarded and a receive selection gives
       no word. Recomputed in the specification: the source share of 512
       words (202 + 32 <= 512, 278 words to spare, with the ``tx_ptpa``
       allowance of 32 words independent of the share), the sink queue of 64
       words at 64 *g* (readiness at 8 words leaves 55 free words against at
       most 35 that a 63-member group adds while the switch serves three
       ports), the memory table and the size derivation (section 14.1). In
       the interface description: the group ranges, reads of groups 4 to 7,
       the 7-bit fill of ``SINK_STATE``, ``FREE_BYTES`` at 4,096, and a member
       write naming group 4 to 7 refused whole.
     - syn04 (cells and flops of every unit); lint; the testbench at four
       groups; gate simulation, equivalence and layout at four groups
     - syn04 gives 58,473 cells and 14,188 registers, 15.6% fewer cells than at
       eight groups, and the units that hold the state of the 63 members take
       70% of them, so the plan is not reached. Lint gives the same 26 warnings
       as at eight groups. At four groups so12 passes every check of the
       sign-off command at the release bars, the testbench, gate simulation,
       coverage, mutants, equivalence and layout included, with 63,370
       synthesized cells, and the die of specification section 14.2 is derived
       from the four-group netlist with the fixes of D28 to D30 (fl4, whose
       layout so12 rebuilt unchanged)
   * - D22
     - major
     - The CORE pushes the words of a receive transfer every 50.85 ns, and the
       LINE side takes one every 51.44 ns, so a word reaches the LINE side at
       most 0.59 ns per word ahead of that pace. The crossing's Gray-coded
       pointer bits are bounded only to one ``core_clk`` period. A bit that
       arrives more than that margin later than the bit of the word before it
       delays its word by a cycle, and the switch takes the gap in ``rx_val``
       as the end of the transfer. The chip ignores the switch's next
       selection, and the rest of the first group's transfer reaches the
       switch as the next group's words. Found by reasoning over the receive
       port, the crossing FIFO and the func constraints while V1 was fixed.
     - The LINE side starts a transfer only once two words, or its last word,
       have crossed, so a word that arrives a cycle late finds the one before
       it still held (section 12.4). The first word comes one ``line_clk``
       cycle later.
     - All testbench runs. Zero-delay simulation never shows a late pointer
       bit, so no run makes the gap itself
     - Fixed in the RTL. All six runs pass with it in so12. The start rule is
       seen only through the runs that still pass with it
   * - D23
     - minor
     - A member outside an LCAS group (IDLE or unprovisioned) sent the SQ of
       its ``MEMBER_CONFIG`` register in every add packet, while the source
       table gives SQ 63 (section 9.4). Found by a trial of new lcas run
       checks on the far-end sink of the chip's own sources.
     - The K4 unit takes SQ 63 for those members. The sink of a fixed group
       still takes the configured SQ from a table of its own.
     - Bench run lcas: the SQ of every idle member in each add packet of both
       LCAS groups (D25)
     - Fixed in the RTL. The check failed on all 14 idle members in each of
       packets 1 to 4 before the fix, and lcas passes with it in so12
   * - D24
     - major
     - The descrambler history of each group in the GFP sink had no reset and
       moves only on payload bytes. A sink that reaches SYNC on idle frames,
       which carry no payload, descrambled the first client frame with its
       power-up history, so the frame's type header came out wrong and the
       frame was dropped. The specification promises that frame when neither
       side has sent a payload since reset (section 11.5). Found by running
       the workload from random starts: one frame lost on each group from
       one start, none from a start of zeros.
     - The state word of each group, history included, is reset with the
       CORE.
     - Workload from a random start; gate simulation from three random starts
     - Fixed in the RTL. workload passes in so12. The bench tolerates the loss
       of a first frame, so only a start that loses one shows the fault
   * - D25
     - major
     - The chip's own LCAS source took no add or remove command in any
       testbench run, so its decisions, the fresh-MST rules, the single
       pending command and the wait for RS-Ack were checked only by the
       Murphi model of the control packets and the reference model.
     - The far end of the lcas run also holds a sink for the chip's source
       of both LCAS groups. It reads CTRL and SQ of each chip packet once
       bit 15 has arrived and answers in the far packet whose bit 21 comes
       next, with an RS-Ack toggle for every change and the MST of the SQ
       octet that its MFI selects, so that each change takes one packet. Its
       packets start 2 ms ahead of the chip's for this, and the MFI of one
       group is offset so that SQ 0 to 7 are reported one packet later there.
     - Bench run lcas. In one group a member is added by command (ADD with SQ
       0, then EOS once MST is OK), a second add written meanwhile is held
       until the first has joined, and a remove of the first moves the second
       down to SQ 0 while it waits in ADD. In the other, a remove of an idle
       member and a second pending command are refused, the far end holds
       back one toggle and then reports the added member FAIL, so it stays
       in ADD, a remove written during the wait is taken only after the
       toggle, and the next add takes SQ 0 again. CTRL, SQ and GID of every
       member in every add packet, the source state, MST and payload bits,
       ``GROUP_STATUS`` and ``GROUP_COUNTS`` are checked, and the frames that
       the joined member carries on the add bus must be intact and in order
     - lcas passes in so12, with every check listed here
   * - D26
     - minor
     - How a group's read starts once its members are aligned was in no run.
       A read that started a packet late, or before its slowest member had
       written the first payload position, would show only as frames lost at
       the start, which the switch model tolerates.
     - The fixed groups of the lcas run are provisioned before the first add
       packet, so every member takes packet 0 and carries payload from
       packet 1, and SQ 1 of each trails SQ 0 by 408 bytes (1.5 ms). The add
       checker marks the round in which it reaches SYNC, and the far end
       times that round as each member brings it to the drop side.
     - Bench run lcas: SINK_STATE of each fixed group must show SYNC after its
       slowest member has brought the marked round and within 200 us of it, in
       every run
     - Both bounds run in every lcas run since 2801957, without the former
       +strict switch, and the upper bound is 200 us. lcas passes in so12, and
       in trials of 2801957 from seeds 13, 2 and 7 with SYNC 18.0 to 37.4 us
       after the slowest member. On the RTL of a1cc43e the same checks fail
       both bounds at seed 13 (group 1 in sync before member 33 brought the
       round, and group 0 at 262.6 us)
   * - D27
     - minor
     - Three source cases of the specification (section 9.4) are in no run:
       a member in the sequence that the far end reports with MST = FAIL
       (NORM or EOS to DNU, and back to NORM on OK), the RS-Ack timeout
       after 15 packets, and a toggle with no change outstanding. The MST of
       SQ 0 to 7 comes only in far packets whose MFI is a multiple of 8, so
       the report after the one that let a member join comes 8 packets
       (128 ms) later, and the timeout needs 15 packets.
     - A long run of its own, lcas_source, on the RTL alone, with
       three of the chip's LCAS groups whose far sink answers each change in
       one packet and reports SQ 0 to 7 in far packets 0, 8 and 16.
       Specification section 9.4 now states that the timeout comes at the 16th
       packet start after the change and that a group that times out makes no
       other decision there. The wait of rsack stays in the design's own runs
     - Long run lcas_source (19 packets, 314 ms): EOS at SQ 0 to DNU at
       packet 10 while SQ 1 joins, and back to NORM at packet 18; an add whose
       answers the far end holds for 16 packets; a toggle with no change
       outstanding on an idle group and after the timeout. Bench run rsack for
       the wait itself
     - lcas_source passes in ci11 and tb01. The timeout comes at the start of packet 17
       for a change at packet 1, with no alarm through packet 16, and a write
       of 1 clears it. The member stays in ADD on the MST OK sent during the
       wait and joins on the status received after it. A toggle with no change
       outstanding sets the stray-toggle bit and the last RS-Ack, and the next
       add still waits for a toggle of its own. In the MST = FAIL case the
       states, CTRL, SQ and GROUP_STATUS are right, and the frames on the add
       bus stay whole while SQ 1 carries the group alone, which failed before
       the fix of D29. Each check was seen to fail on a fault made by hand in a
       copy of the RTL. The reference model, unlike the RTL and the
       specification, still makes a decision at the packet start of a timeout,
       and a NORM member (rather than EOS) going to DNU is in no run
   * - D28
     - minor
     - A member of a fixed group that is aligned but has not yet written its
       first byte is not waited for, although the specification (section
       10.4) has a waited member hold its group's read position until it has
       written it. In the lcas run with SQ 1 of fixed group 1 trailing by 408
       bytes, the sink reached SYNC by 18.13 ms on bytes of a round that this
       member brings to the drop side only at 18.52 ms, so the read did not
       wait for it.
     - The deskew reader waits for such a member when a group is placed
       (8cb1410, an RTL change after freeze with this row and the failing lower
       bound as its reason). A newly placed group reads nothing while a member
       that it waits for has not yet written, until that member writes or the
       group's most advanced live member leads by 408 bytes, so a member that
       never writes cannot stall it. A member that aligns again while its group
       runs is not affected. Specification section 10.4 states the rule
       (704dbad)
     - Bench run lcas, whose SYNC lower bound (D26) runs in every run
     - Fixed in the RTL. lcas passes in so12, and in trials of 2801957 from
       seeds 13, 2 and 7 both fixed groups reach SYNC 18.0 to 37.4 us after
       their slowest member brought the marked round. On the RTL of a1cc43e the
       lower bound fails at seeds 13 and 7 (group 1 in sync at 18.25 and 18.13
       ms, before member 33 brought the round). A member that never writes is
       in no run
   * - D29
     - major
     - While the far end reports a member of the chip's LCAS group FAIL and the
       source moves it to DNU (it keeps its SQ and carries no payload), the
       members above it carry the group. The GFP source matched the stream's
       byte position among the payload members against each member's own SQ, so
       with a DNU member at SQ 0 the group's bytes reached no member, the
       member at SQ 1 sent zeros, and 40 frames were lost until the first
       member came back. The receive side matched read positions 0 to the count
       less one against each member's SQ in the same way, so a far-end member
       in DNU below a payload member left the members above it unread. Found by
       the run lcas_source (D27), the receive side by reading the
       RTL. This breaks specification section 9.1 and makes LCAS fail to be
       hitless on a member failure.
     - The LCAS source publishes, with the other payload tables, a map of the
       SQs of each group that carry payload (src_sq_map), and the GFP source
       reader walks the marked SQs in ascending order, so a DNU member takes no
       byte (b13d1a8). The LCAS sink keeps per group a map of the SQs in the
       read order (sink_sq_map), cleared with sink_count at each boundary and
       marked again from the member visits within about 150 cycles, and the
       deskew reader takes in each slot the lowest SQ of the map at or above
       the group's next SQ, so a member in DNU or dropped from the read costs
       no slot (e7221a5). Both are RTL changes after freeze with this row as
       their reason, and specification sections 9.1, 9.3, 9.5, 10.4 and 11.4
       describe the maps. Synthesis grew by about 4,700 cells in all, to
       63,370 (so12).
     - Long run lcas_source: SQ 0 of the chip's group 0 in DNU for eight
       packets while SQ 1 carries the group, with every frame on the add bus
       checked; a far-end member in DNU below two payload members at the chip's
       sink
     - Fixed in the RTL on both sides. lcas_source passes in ci11 and in the
       trial of e7221a5's tree. Before b13d1a8 it failed on the add side (frame 44 damaged,
       a cHEC error in sync, no good frame while SQ 1 carried the group alone),
       and before e7221a5 on the receive side (frame 59 with rx_err, no good
       frame while the far SQ 0 was in DNU, 32 frames lost). That the sink map
       is complete before the reader returns to a group rests on an argument (a
       whole status round of at least 377 cycles passes after each boundary)
       and on a probe that compared the map with the tables at every read of
       the workload and lcas_source, not on an assertion. A member dropped from
       the read for signal or delay fail below payload members, a DNU in the
       middle of a sequence and fixed groups with gaps in their SQs are in no
       run
   * - D30
     - major
     - The K4 unit takes tx_mst once, at the start of each add packet, while
       the LCAS sink computed in the pass after that start the MST octet of the
       same packet. Packet k therefore carried the octet of packet k - 1 under
       the SQs of octet k, so the far end read every MST one packet late and
       for the wrong SQs. Found by the lcas run's new check of the MST after
       the LINE reset (D14): the MFI 8 packet carried all FAIL for groups 2 and
       3 where the pass had computed 11100000 and 00000000. No run had checked
       the MST of SQ 0 to 7 once the LCAS groups were up.
     - The pass after the start of packet k computes the octet of packet k + 1
       (734c888, an RTL change after freeze with this row as its reason), and
       specification sections 9.3 and 9.5 say so.
     - Bench run lcas: the MST of the LCAS groups in the chip's add packets
       after the LINE reset, up to the first packet that carries SQ 0 to 7
     - Fixed in the RTL. lcas passes in so12, and from seeds 13 and 2 on the RTL
       of 734c888. The check fails on the RTL of a1cc43e at the MFI 8 packet
   * - D31
     - critical
     - A CORE soft reset cleared both the receive port's request synchronizer
       and ``seen_toggle``, which left reset on the same edge as the
       crossing's alive flag. Its last reload therefore took the
       synchronizer's reset value 0, and with the LINE request toggle at 1 the
       CORE served a request that the switch never made. The first selection
       after the reset got no word, and each group's words then went to the
       next selection, which could be another group's, until a LINE reset.
     - ``seen_toggle`` reloads from a copy of the request one CORE stage
       behind the synchronizer until two cycles after the crossing is ready,
       so the LINE toggle has come through (628fd7a, an RTL change after
       freeze with this row as its reason). The extra stage also keeps a
       request cleared by a LINE reset from being served, because the toggle
       then arrives after the alive flag has fallen.
     - Long run receive_resets: a CORE reset between transfers after an
       odd number of selections since a LINE reset, after which every
       selection must get its own group's words
     - Fixed in the RTL. receive_resets failed on the RTL of 97d672e (the first
       selection after the reset got no word, later words came outside a
       frame) and passes on that of 4f6720c (tb02)
   * - D32
     - major
     - ``rx_prpa`` and the receive selection were qualified only by the
       crossing's LINE-side ready flag, which falls two ``line_clk`` edges
       after a CORE reset starts. In those edges ``rx_prpa`` stayed high for a
       polled group with 8 words, and a selection was taken and flipped the
       request toggle with the CORE in reset.
     - A CORE reset clears ``rx_prpa`` asynchronously, and ``rx_prpa`` and the
       selection wait for a LINE synchronizer of the CORE's reset, as on the
       transmit side (a05e568). Specification section 4.2 states it for both
       ports.
     - Long run receive_resets: a CORE reset while a group is polled
       and selected at the first edge after ``tx_ptpa`` falls
     - Fixed in the RTL. receive_resets failed on the RTL of 97d672e
       (``rx_prpa`` high at the first edge after ``tx_ptpa`` fell) and passes
       on that of 4f6720c (tb02)
   * - D33
     - major
     - After the word that ended a transfer without a mark, a pause of one
       edge and a resume with ``rx_enb_n`` low was taken as a new selection.
       The switch cannot see the end before that resume, so its own next
       selection was ignored and got no word within the first-word time.
     - After a word that ends a transfer without a mark, the next edge with
       ``rx_enb_n`` low is not a selection (bb27021). Interface description
       section 2.3 and specification section 12.4 state the rule.
     - Long run receive_resets: one member beside 62, the switch pausing
       one edge after the seventh word of the small group, six cases
     - Fixed in the RTL. receive_resets failed on the RTL of 97d672e (six
       selections with no word within 10 cycles) and passes on that of
       4f6720c, with a first word at most 9 cycles after its selection (tb02)
   * - D34
     - major
     - A member aligned again on K4 but without an MFI made no deskew write
       and was not in signal fail, and its deskew entry kept the position of
       its last write. The reader counted it live and waited for it there, so
       every other member of its group reported delay fail and the group
       delivered nothing until the member took its first packet, about 10 ms
       later.
     - A member without alignment or MFI clears its written position at each
       of its bytes, so it is read as filler and its next write is a restart
       (36e0af3). Specification section 10.3 states it.
     - Long run realign: the slowest member of a fixed group of 16 on a
       path 899 bytes shorter for 3 ms, then polled from its new alignment to
       its first packet
     - Fixed in the RTL. realign failed on the RTL of 97d672e (15 members in
       delay fail, no frame in 10.61 ms) and passes on that of 4f6720c (tb02)
   * - D35
     - major
     - After a LINE soft reset a member could lose its K4 multiframe, although
       alignment and frame count are kept across it. Bytes lost in the reset
       move the member's K4 byte until its next V5, so the MFAS check of that
       multiframe could fail, and a second failure then ended the alignment.
       A member whose V5 fell in the bytes that the reset discarded, with its
       next V5 blank on a looped-back add bus, lost its alignment by loss of
       V5. Groups were read again 45 to 62 ms after the reset.
     - MFAS checks made while the member's history is discarded after a drop
       FIFO reset are not counted (f5792ef), and no expected V5 counts as
       missing until the settling count of 16,384 drop bytes has run, since
       the reset can discard one V5 and blank the next on a looped-back add
       bus (a627b52). Specification section 8.4 states both rules. The
       recovery after a drop FIFO reset is bounded at 18.4 ms (0.93 ms, one
       packet and 1.5 ms of differential delay) in specification section 4.2
       and the integration notes (c669011).
     - Long run realign: a LINE reset just after a drop frame start
       while the add side sends K4 multiframe bit 7, with the MFAS state of
       every member polled for 20 ms and delivery within 19 ms. Long run
       realign_v5: the same reset with eight members whose V5 falls in the
       discarded bytes and whose next V5 is blank, with loss of V5 read too
     - realign failed on the RTL of 97d672e (16 members with a failed MFAS
       check) and passes on that of 4f6720c from the default start.
       realign_v5 fails on the RTL of 5ff0b84 (members 51 to 58 lose their
       multiframe by loss of V5) and passes on that of a627b52, as does
       realign from seed 7 (tb03). Closed
   * - D36
     - major
     - In a fixed group, a member that trailed the others by 466 to 525 bytes
       from provisioning on was read and waited for, and the 13 others reported
       delay fail, because the trailing rule applied only to members outside
       the read order.
     - The trailing rule applies to every member not read in the last round,
       outside the read order or in it but not live, still one member per slot
       (6bea1be). Specification section 10.3 states it.
     - Long run realign: a fixed group of 14 with one member 480 bytes
       behind, whose status must show delay fail 4 ms after GFP sync while
       the others show none
     - Fixed in the RTL. realign failed on the RTL of 97d672e (the trailing
       member without a fail, the 13 others in delay fail) and passes on that
       of 4f6720c (tb02)
   * - D37
     - minor
     - A soft reset alone raised line alarms. The drop FIFO's full flag held
       the 1 of its out-of-service state in its first cycle back, so a push
       counted as an overflow, and ``toggles_seen`` reloaded the reset value of
       its synchronizer after a CORE reset, so every LINE toggle at 1 read as
       a new event. A LINE reset, which clears the toggles, was read as events
       too.
     - A crossing FIFO's full flag is 0 while the FIFO is out of service
       (ce49189). The alarm toggles pass one more CORE stage and count only
       while the drop FIFO's LINE half is in service, from two cycles after it
       returns (ab20f61).
     - Long run receive_resets: ``LINE_ALARMS`` read 300 us after six
       CORE resets, a LINE reset and both together, with both buses in order
       and after each kind of line fault
     - Fixed in the RTL. receive_resets failed on the RTL of 97d672e
       (``LINE_ALARMS`` 0002 after 5 of 6 CORE resets, 0013 after the faults)
       and passes on that of 4f6720c (tb02)
   * - D38
     - critical
     - The LCAS sink applied a group's packets at a boundary only when every
       waited member had delivered one. A CRC-3 error in one member's packet
       made the whole group keep its tables, so a DNU or a remove sent in the
       same packet cost a packet of data (27 to 38 frames lost or with
       ``rx_err``).
     - Each member's packet is applied on its own, and a member whose packet
       failed its CRC-3 keeps its applied state (aa7772d). RS-Ack toggles at
       the first boundary at which every waited packet is in, so a change
       applied beside a lost packet is acknowledged one boundary later (row
       M9). Specification section 9.5 states both rules.
     - Long run sink_changes: a DNU and a remove in the packet in which
       SQ 0 of the same group fails its CRC-3
     - Fixed in the RTL. sink_changes failed on the RTL of 97d672e (both groups
       kept their tables, 13 frames lost in each) and passes on that of
       4f6720c (tb02)
   * - D39
     - major
     - The ADD of a member that arrives later than its group never toggled
       RS-Ack. Its idle packets all arrived after the boundaries of their MFI,
       so none was applied, and the member stayed stale from its signal fail
       at bring-up.
     - A good packet that agrees with the member's applied state also ends its
       staleness (aa7772d), so the boundary that applies its ADD toggles
       RS-Ack once. Specification section 9.5, rule 1, states it.
     - Long run sink_changes: a member 350 bytes later than the 48 of
       its group sends ADD from the packet that reaches the chip after the
       group's boundary 3
     - Fixed in the RTL. sink_changes failed on the RTL of 97d672e (no RS-Ack
       toggle after the late ADD) and passes on that of 4f6720c (tb02)
   * - D40
     - minor
     - From one random start (seed 11 with random reset values) the realign
       run lost GFP delineation on the add side of groups 1 to 3 at 16.45 ms,
       and the chip drove 14,120 words of group 2 on the receive port with no
       ``rx_sop`` from 17.87 to 43.8 ms. The same seed without random reset
       values passes. spi, workload and narrow failed from other random
       starts for the same cause.
     - None in the design. The random start left the synchronized CORE reset
       low, so the bench's fall of ``rst_n`` at 1 ns gave it no falling edge.
       The two-state simulator applies an asynchronous reset only at an edge
       of its net or of the clock, so flops behind a clock gate that stays
       closed during reset (GFP source reader context and writer, member
       window, GFP sink group state, deskew entries, counters) kept their
       random values. Silicon clears them by the level of the reset. Each run
       now holds ``rst_n`` high for 320 ``core_clk`` cycles, twice the longest
       time in which every reset net can release from any start, before the
       power-up reset (specification section 17.2, 84d6461).
     - Long run realign and the runs spi, workload and narrow from random
       starts with random reset values, run by hand
     - realign from seed 11, spi from seeds 1, 2, 4, 5 and 11, and workload
       and narrow from seed 1, all with random reset values, failed on the
       testbench of 11e9a62 and pass on that of 84d6461 (record tb03).
       Closed
   * - V1
     - critical
     - The specification and the interface description ended a receive
       transfer only after 16 words or with ``rx_eop``. With ``rx_prpa``
       asserted at 8 words, a selection of a group of one member beside a
       group of 62 would then stay open about 59 us for line data, while the
       large group fills its 55 free words in 6.5 us and overflows.
     - None in the design. The RTL also ends a transfer on the word that
       leaves the group's queue empty when it is read (the queue marks that
       word last when its count is one, and the receive port ends the
       transfer on it). The third end, how the switch sees it, and the depth
       rule for one member beside 62 are now stated (specification section
       12.4, interface description section 2.3).
     - Bench run narrow: member 0 alone in fixed group 0 beside fixed group 1
       of 62 members, both at saturating load
     - Checked by the run narrow (db4b831), which passes in so12. Of group 0's
       96 receive transfers after its first frame, 72 ended on the word that
       left its queue empty (FIGURE queue_empty_ends), the queue of group 1 was
       seen at 33 words at most, and neither group lost a frame, delivered one
       with rx_err or counted an overflow. With the third end removed from the
       RTL by hand the run failed with 9,483 errors
   * - V2
     - minor
     - The specification called 4 to 8 groups legal and derived shares at
       eight groups. At eight groups a 32-word sink queue overflows beside a
       56-member group, and at 5 to 7 groups the shares are not whole.
     - The specification states that the sizes are derived for four groups
       and that the design is built and verified at four only, and gives what
       other counts would need: 128-word queues at eight groups (the depth
       rule holds only up to 18 members with 32 words), power-of-two shares
       that 5 to 7 groups cannot give, and more address bits above eight
       (section 1). Addresses 4 to 7 in the interface description are those
       without a group at four groups and stay.
     - syn04, the testbench at four groups
     - Fixed in the specification. syn04 synthesizes four groups, and the
       testbench at four groups passes in so12
   * - V3
     - minor
     - The die table of specification section 14.2 has no column for four
       groups. A core side of 2,635 um gives a die of 3,400 um, a pad pitch of
       (3,400 - 640) / 34 = 81.18 um and gaps of 1.18 um between pads, which
       the kit's filler widths must fill.
     - The die is derived again at four groups (specification section 14.2). It
       grows in 20 um steps until every core pad of the north and east sides
       faces the core. With 60 um between the core and the pad ring that gave
       3,420 um, and with the 40 um of the present floorplan (3c3f2d4) it gives
       3,400 um, in both cases an 81 um pitch and a gap of 1 um between pads
       for a filler.
     - Floorplan check and DRC of the layout at four groups
     - Fixed in the specification and the floorplan. The floorplan check passes
       in the clone of so12, and DRC in so12 (3 of 3 items), on the 3,400 um
       die, whose notch edge lies at 2,143 um, above the centre of east slot 22
       at 2,142 um. At the first try (so05) the floorplan gave 3,400 um with a
       smaller core, where the notch edge lay 2.5 um below that centre, and
       the floorplan check failed
   * - V4
     - minor
     - Specification section 14.1 said the move to four groups took 10,770
       cells (15.6%), while its own table, syn02 at eight groups against
       syn04 at four, differs by 65,618 - 58,359 = 7,259 standard cells
       (11.1%).
     - The text now names its figures. The 10,770 cells are the flat
       synthesis of syn04 at both counts (69,243 for the last RTL at eight
       groups, 58,473 at four), and the syn02 column is an earlier RTL, so its
       difference is not the group count's. The 70% share is 41,304 of the
       58,862 cells of the synthesis that keeps the module boundaries.
     - syn04
     - Fixed in the specification, with the figures of the syn04 record
   * - V5
     - major
     - Specification section 17.2 still describes the workload with eight
       fixed groups of 15, 11, 9, 8, 7, 6, 4 and 3 members, which the
       four-group RTL refuses beyond group 3.
     - The workload runs four fixed groups of 16, 16, 15 and 16 members over
       all 63, each spread over the eight banks (6d0c43a), as specification
       section 17.2 now describes.
     - Bench run workload at four groups, with ``payload_fill_pct`` at least
       99%
     - Passes in so12 with ``payload_fill_pct`` 100.00. The eight-group
       workload gave 68.25% on the four-group RTL (syn04)
   * - V6
     - major
     - Specification section 17.2 still describes the lcas run with six fixed
       groups and two LCAS groups.
     - The lcas run keeps two fixed groups of 21 and 20 members beside LCAS
       groups 2 and 3, and the errors that were spread over groups 0 to 5 run
       on groups 0 and 1 in turn, with every assertion kept (6d0c43a).
       Specification section 17.2 now describes it.
     - Bench run lcas at four groups
     - lcas passes in so12, from seed 13 on the RTL. Seed 13 failed until the
       HUNT rule of D20
   * - V7
     - minor
     - The requirements plan eight groups with 2 KB of source buffer a group.
       The specification used four groups with 4 KB each and recorded neither
       the departure nor its reason.
     - Recorded in specification section 1. The requirements accept 4 to 16
       groups and take the count nearest the planned size. Eight groups gave
       69,243 cells and four 58,473 (syn04), so four are used, and the
       unchanged macros give each group twice the planned source share and
       sink queue.
     - syn04
     - Fixed in the specification
   * - V8
     - minor
     - Specification section 14.1 gives ``vcat_posphy_rx`` parked words of
       each group, while section 12.4 said the receive side keeps no words for
       a group before its selection. The frame start held back after a LINE
       reset is such a word, and neither ``rx_prpa`` nor the depth rule
       counted it.
     - Section 12.4 states that a group has at most one word outside its
       queue before its selection, the frame start that ends the drop after a
       LINE reset, held in the CORE half of the receive port and sent first at
       the next selection. ``rx_prpa`` counts it when it ends its frame or the
       queue behind it is ready, and the depth rule is unchanged, because the
       word has left the queue and the transfer still takes at most 16 words.
     - Bench run lcas, LINE soft reset in mid-traffic, after which every
       fixed group must deliver frames again
     - Fixed in the specification. lcas passes in so12, but no check shows that
       it held a frame start
