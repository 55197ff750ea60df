=============================
Corsham-VCAT design review
=============================

The plan was reviewed against the requirements alone by reviewers who had no
part in it, who worked concrete cases through it and reported only faults that
they could show. The findings of the first review are rows R1 to R15, those of
a second review rows S1 to S5, the counterexamples of the two Murphi models of
LCAS rows M1 to M8, and faults found while writing the specification, the
reference model and the RTL rows D1 to D9. Each row gives the failing case, its
severity, the fix now in the specification or the reason for none, and the test
or run that covers it. Runs are named by their testbench run name.

The status column says whether the covering check exists and what it gave. The
testbench has four runs: spi, bist, workload and lcas. The spi, bist and
workload runs pass, the workload with a payload fill of 100.00%. The lcas run
does not pass yet, and a row that names it passes only where the status says
so. The Murphi models pass (``make model``), and so does the reference
model's self test (52 checks). The scan shift simulation, the reset check and
the shift groups check pass. The first whole sign-off run (so01 in the run
records) passed LVS and the functional slack at every corner, and missed
crossings, capture hold, DRC fill density and one well rule. The hold buffers
took 3.8% of cell area on the routed design (dr05). IR drop has not been
measured.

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
     - Shift groups check passes (5,362, 5,362, 5,361 and 5,361 flops against
       ceil(21,446/4) = 5,362). Scan shift simulation passes. Shift timing in
       sign-off not run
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
     - Passes on the placed netlist: 8 chains of 2,680 to 2,681 flops, 64,344
       bits compared, group order checked. Seen to fail with swapped flops
       and with swapped group gate enables
   * - R3
     - critical
     - A CORE soft reset written over SPI cleared the CORE half of the toggle
       handshake. On release the CORE saw the still-set request as new and
       executed the write again, so the reset repeated or the last command,
       such as an LCAS add, was replayed.
     - Soft reset pulses come from a counter that only ``rst_n`` resets, and
       a reset handshake flop reloads from its synchronized partner on
       release.
     - Bench run spi (access right after each soft reset). A check of the
       pulse length and of writes run twice
     - spi passes. The pulse length and replay check is not written
   * - R4
     - major
     - A LINE reset alone in mid-traffic with the drop FIFO write pointer at
       9 (gray 01101) jumped to 00000. The CORE could read 01000, pop six
       stale words into contexts and deskew positions, and the far end saw
       MST = FAIL.
     - Each crossing FIFO is reset as a whole when either domain is reset,
       and its port stays blocked until both halves are out of reset (see
       also S2).
     - Bench run lcas: ``rst_n`` at its minimum length from a random start,
       swept over 16 ``core_clk`` offsets of an SPI write and 12 of a
       transmit transfer, then each soft reset alone in mid-traffic. Reset
       check (four-state)
     - Reset check passes on RTL, synthesized and placed netlists. lcas does
       not pass yet. Its CORE soft reset checks pass and its LINE soft reset
       recovery fails (D7). Soft resets in each cycle of a crossing and both
       soft resets together are not in the run
   * - R5
     - major
     - With ``rst_n`` released while the SPI master is idle, a synchronized
       SPI reset released only on the second ``spi_clk`` edge of the first
       frame, so the first command after every reset lost two bits.
     - The SPI frame logic is cleared while ``spi_cs_n`` is high and released
       when it falls. This reset is declared with its crossing scheme.
     - Bench run spi: the first access in the first cycle after ``rst_n`` and
       after each soft reset
     - spi passes
   * - R6
     - major
     - (a) A switch that pauses one group for 0.4 ms fills its 64-byte queue
       quickly, the reader skips the group, and after 0.38 ms the earliest
       member overwrites unread deskew bytes. (b) A member that stops writing
       after a failure stalls its whole group under the all-members-written
       rule until the buffer overflows.
     - A full queue ends the current frame with ``rx_err`` and drops its
       rest. A failed member is read as filler until LCAS removes it.
     - Bench run lcas: a group held off for 0.5 ms and a member failing in
       mid-traffic, with other groups unaffected. Model self test covers (b)
       at multiframe resolution
     - Reference model passes (b). In the lcas run, which does not pass yet
   * - R7
     - major
     - A 2,100-byte frame filled a 2,048-byte share before its end arrived.
       Store and forward could not start it, ``tx_ptpa`` stayed low and the
       group stopped for good.
     - Largest frame 1,600 bytes. Longer frames are dropped as they arrive
       and counted.
     - Bench run lcas: two oversize frames followed by normal frames on one
       group
     - In the lcas run, which does not pass yet
   * - R8
     - major
     - Back-to-back 2,000-byte frames with a 64-byte burst. When frame A
       ended 56 bytes were free, ``tx_ptpa`` stayed low with 16 bytes of
       frame B missing, and the group sent idle frames for ever.
     - Largest frame 1,600 bytes, and ``tx_ptpa`` rule of the specification
       (specification section 12.3, see also S4).
     - Bench run workload with longest frames on the largest group,
       ``payload_fill_pct`` at least 99%
     - Passes: ``payload_fill_pct`` 100.00 with back-to-back frames of up to
       1,600 bytes on every group
   * - R9
     - minor
     - An ``rx_prpa`` threshold of 128 bytes on a 64-byte queue never rose
       during a long frame, and the group stalled into the deskew margin.
     - ``rx_prpa`` on a burst, an end of frame or a full queue, with the
       burst smaller than the queue less the words in flight.
     - Bench run workload with long frames, and a switch that polls slowly
     - The switch model polls round robin and never slowly, so the case is
       not written. The lcas run holds one group off for 0.5 ms
   * - R10
     - minor
     - The first plan gave 22 ms to the first packet. The first whole K4 bit
       2 packet comes after 32 to 48 ms, so runs sized on 22 ms ended before
       any data flowed.
     - The bit 2 history is kept while hunting, which bounds the first packet
       at 31.5 ms from the first K4 byte.
     - Model self test (first packet within 63 multiframes), bench run
       workload prints the time to the first delivered frame
     - Reference model passes. Workload does not pass yet
   * - R11
     - major
     - SRAM inputs need 0.85 to 1.05 ns of hold at the slow corner on about
       3,700 pins. Two delay cells a pin would take 7% to 14% of cell area
       against the 10% hold buffer limit.
     - Each macro is clocked about 0.8 ns ahead of its own registers, and the
       mask bits of a byte lane share a register.
     - Hold buffer area check after routing, hold slack in sign-off at every
       corner
     - Neither written nor run
   * - R12
     - major
     - Eight 512x64 banks stacked in one column took 2,171 um, and with the
       context SRAM and sink FIFO 2,514 um of a 2,440 um core. Two such
       macros did not fit across the west arm (1,649 against 1,627 um).
     - Floorplan redrawn from the macro sizes (specification section 14.3).
     - Floorplan check of macro legality, keep-outs and pin sides on the
       placed design
     - Passed on the first placement (syn01 netlist, 3.86 mm die). Not
       recorded for the syn02 die
   * - R13
     - minor
     - A 3.2 mm die gave 32 slots a side. The south needed 30 signals and a
       core pair with no room for I/O supply beside 23 outputs into 10 pF,
       and the core-facing east had 21 slots for 20 signals.
     - The die is at least the 3.36 mm that the pad ring needs, with two I/O
       supply pads on the south and on the east.
     - Pad map and floorplan check
     - Pad sides passed on the first placement at the 3.86 mm die. The syn02
       die of 3.50 mm gives an 84 um pitch (D3)
   * - R14
     - minor
     - No unit generated V5, J2 or N2 on the add side, so a far-end sink
       seeing signal label 000 reported the member unequipped.
     - The K4 unit originates the whole VC-12 path overhead and checks V5 on
       the drop side.
     - Bench run workload checks V5 (BIP-2, signal label, REI) of every
       member on the add bus
     - Workload does not pass yet
   * - R15
     - minor
     - ``rst_n`` during memory BIST drops A_BIST_EN one cycle after a BIST
       access, which the macro datasheet forbids.
     - No fix is possible for an asynchronous reset. Memory contents after a
       reset are undefined, and BIST restarts from its first step.
     - Bench run bist: reset during BIST, then a full BIST run passes
     - bist passes
   * - S1
     - major
     - A member being added that arrives later than its group joins at a
       packet boundary before it has written that position, so the reader
       mixes its stale bytes into the group.
     - Its delay is checked to fit before MST = OK, the read order changes at
       the packet boundary, and the group's read position waits there until
       the joining member has written it (specification section 9.5).
     - Model self test (later member added hitlessly), Murphi model of the
       LCAS packets, bench run lcas with a member added 408 bytes (1.5 ms)
       later than its group
     - Reference model and Murphi models pass. In the lcas run, which does
       not pass yet
   * - S2
     - major
     - A soft reset of one domain asynchronously cleared crossing FIFO flops
       that feed running logic in the other domain, in the middle of a
       transfer.
     - A soft reset is synchronized into the running domain, which blocks its
       port and clears its own half synchronously. ``rst_n`` keeps
       asynchronous assertion.
     - Bench run lcas: each soft reset alone in mid-traffic
     - CORE soft reset checks pass, LINE soft reset recovery fails (D7). Soft
       resets in each cycle of a crossing transfer are not in the run
   * - S3
     - major
     - After a LINE-only reset in mid-frame, the source resumed in the middle
       of a transmit frame and the receive side delivered a shortened frame.
     - The source discards the open transmit frame and every word until the
       next ``tx_sop``. The receive side discards the rest of an interrupted
       frame and resumes at a frame start.
     - Bench run lcas: LINE soft reset in mid-traffic, with the scoreboard
       checking that no shortened frame leaves without ``rx_err``
     - Fails on the recovery after the LINE reset (D7). The bench still
       allows one unterminated frame per group, while the design now closes
       it with ``rx_eop`` and ``rx_err``
   * - S4
     - major
     - ``tx_ptpa`` taken from the smaller of the burst and the open frame's
       remaining bytes let a burst that ends one frame and starts the next
       overflow the share, because the bus has no ``tx_stpa``.
     - ``tx_ptpa`` is asserted only when a full burst plus the words in
       flight fits (specification section 12.3).
     - Bench run workload: bursts across frame ends, with the share overflow
       and aborted frame checks
     - Passes in the workload run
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
     - Passes in the workload run. Not yet seen to fail on a bad input
   * - M1
     - major
     - A member that failed and recovered still held a stale SQ at the sink,
       and its MST = OK completed the ADD of another member with the same SQ.
     - A member that was in signal fail claims no SQ, and its MST reads FAIL,
       until its first packet after repair has been applied (specification
       section 9.5, rule 1).
     - Murphi model of the control packets, lcas case not written
     - Murphi model passes. Bench case not written
   * - M2
     - major
     - With RS-Ack toggled on every change, a recovered member produced a
       second toggle, which the source took as the acknowledgement of its
       next change.
     - RS-Ack toggles only for changes of members that were not in signal
       fail at the previous applied packet (specification section 9.5, rule
       2).
     - Murphi model of the control packets, lcas case not written
     - Murphi model passes. Bench case not written
   * - M3
     - major
     - With rule M2, an ADD completion whose only visible change was on a
       member that failed and recovered was never acknowledged, and the group
       waited for ever.
     - EOS moving between NORM members counts as a change, and the source
       ends a wait after 15 packets without a toggle, longer than the round
       trip of about four packets (specification sections 9.4 and 9.5, rule
       3).
     - Murphi model of the control packets, lcas case not written
     - Murphi model passes. Bench case not written
   * - M4
     - major
     - After a timeout the source used an MST sent before the far sink had
       seen the change, and completed an ADD on another member's status.
     - MST received while a group waits is discarded, except in the packet
       that carries the toggle, and every MST held is discarded at the start
       of a wait and at a timeout (specification section 9.4).
     - Murphi model of the control packets, lcas case not written
     - Murphi model passes. Bench case not written
   * - M5
     - major
     - A CRC-3 loss on an idle member made it stale, so its later ADD was
       never acknowledged.
     - Only signal fail, never a lost packet, makes a member stale
       (specification section 9.5, rule 5).
     - Murphi model of the control packets, lcas case not written
     - Murphi model passes. Bench case not written
   * - M6
     - major
     - A member going from EOS to DNU cleared the EOS flag, which toggled RS-
       Ack without a change of the read order.
     - NORM and EOS are compared only between two NORM or EOS words
       (specification section 9.5, rule 4).
     - Murphi model of the control packets, lcas case not written
     - Murphi model passes. Bench case not written
   * - M7
     - major
     - A register access to the context SRAM in c2 overwrote a word between
       its read and its write-back, and one in c4 met the write-back in the
       same cycle.
     - Context access only in c5, as a single masked slice write
       (specification section 7.2).
     - Murphi model of the drop slot, bench run spi (context writes against
       tracked neighbours)
     - Murphi model passes. spi passes
   * - M8
     - major
     - A boundary that took a group's pending command cleared a new command
       written in the same cycle, so the command was lost.
     - A command written in the cycle of the boundary is kept (specification
       section 9.4).
     - Murphi model of the drop slot, lcas case not written
     - Murphi model passes. Bench case not written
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
     - Model self test (late member stays ADD, group unharmed), bench run
       lcas
     - Reference model passes. In the lcas run, which does not pass yet
   * - D2
     - major
     - A packet spans 4,352 bytes, 8.5 times a member's 512-byte deskew area.
       A byte index taken from the aligned position alone jumps by 256 at
       every packet boundary, so half a buffer of unread bytes is
       overwritten.
     - The byte index is (aligned + 256 (MFI mod 2)) mod 512, the position in
       the 512 ms multiframe modulo 512.
     - Model self test (buffer index against the absolute position), bench
       run workload
     - Reference model passes. Workload does not pass yet
   * - D3
     - minor
     - The kit's supply pads break its rules where they abut another pad. The
       south side uses all 34 of its slots, and at an 80 um pitch no filler
       fits between a supply pad and its neighbour.
     - No two supply pads sit in neighbouring slots, and a supply pad has a
       signal pad beside it only where the pitch leaves room for a filler
       (specification section 2). The 94 um pitch of the first placement
       does. At 80 um the south side is still open (specification section
       18).
     - Pad map and floorplan check, DRC in sign-off
     - Floorplan check passed at a 94 um pitch. At the 84 um pitch of the
       syn02 die, 4 um of filler fits between pads. DRC not run
   * - D4
     - minor
     - The MST of SQ *s* is sent only in packets whose MFI mod 8 is *s* div
       8, so an add can wait up to 8 packets (128 ms) for its MST, beyond a
       short LCAS run.
     - None in the design, since the format is standard. The lcas run uses SQ
       values whose MST arrives within a few packets.
     - Bench run lcas, which checks the MST of SQ 8 to 15 returned in the
       packet with MFI 1
     - In the lcas run, which does not pass yet
   * - D5
     - minor
     - After HUNT, when the PRESYNC frame was an idle frame, the descrambler
       has not seen 43 bits of the previous payload area, so the first client
       frame can arrive with a pFCS error.
     - None in the design, since the scrambler is self-synchronous by
       standard. The workload's measurement window starts after the first
       delivered frame of every group.
     - Model self test of descrambler synchronization, bench run workload
     - Reference model passes. Workload does not pass yet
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
     - Bench run lcas, where the MST of any SQ shows the reversal
     - Fixed in ``vcat_lcas``. In the lcas run, which does not pass yet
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
     - Found by reasoning from the rules. lcas fails at this point
   * - D8
     - major
     - The plan gave 32,000 cells and a 2.44 mm core. Synthesis gave 139,756
       instances in syn01 and 65,732 in syn02 (65,618 standard cells), so the
       L at 52% grows to 6.63 mm2 and the die to 3.50 mm.
     - Units reworked for area between syn01 and syn02. The core and die are
       derived from the measured area (specification section 14). Four groups
       (56,008 instances) remain an option.
     - Synthesis runs, floorplan stage and floorplan check
     - syn02 still misses the plan by a factor of about two
   * - D9
     - minor
     - The SRAM enables are off in both test modes, so the flops that
       register SRAM read data capture an unknown value, and an unmasked
       pattern fails at unload.
     - None in the design, because the requirements force the enables off.
       Patterns mask these flops (specification section 5).
     - Scan shift simulation, which counts them
     - 1,716 flops counted on the placed netlist. No pattern set exists yet
