========================================================================
tb02: bench runs for the receive port, line alarms, deskew and LCAS sink
========================================================================

Run tb02 is the set of testbench runs that check review rows D31 to D39,
written from the specification and the interface description while the RTL
was mended apart. Each new run was built with the sign-off command's
Verilator options and run alone, first on the RTL of 97d672e (release 1.1)
and then on the mended RTL. The three runs are extra-bench runs, because
each aligns the far end's members at least once and simulates 89 to 114 ms.

========================  ========  ==========================  ==========================
Run                       Time      RTL of 97d672e              Mended RTL (4f6720c)
========================  ========  ==========================  ==========================
receive_resets            110 ms    BENCH FAIL                  BENCH PASS
sink_changes              114 ms    BENCH FAIL (17 errors)      BENCH PASS
realign                   89 ms     BENCH FAIL                  BENCH PASS (default start)
========================  ========  ==========================  ==========================

Receive port and line alarms (D31, D32, D33, D37)
=================================================

On the RTL of 97d672e, from the default start and from seed 7, the run
receive_resets printed among others::

  LINE_ALARMS 0002 after 5 of the 6 CORE resets, and after SOFT_RESET = 2
  LINE_ALARMS 0013 after reset 1 and reset 2 that follow the line faults
  rx group 1: selected after rx_prpa, no word within 10 cycles   (six times)
  rx_prpa high for group 1 at edge 1 after tx_ptpa fell
  rx group 0: selected after rx_prpa, no word came
  rx group 1: word outside a frame

The line alarms come from the drop FIFO's full flag and the alarm toggles
across a reset (D37), the missing words from the resume after an unmarked
end (D33), ``rx_prpa`` from the late qualifier (D32) and the last two lines
from the replayed request (D31). SOFT_RESET = 3 read 0 on both RTLs.

LCAS sink (D38, D39)
====================

On the RTL of 97d672e the run sink_changes failed with the same 17 errors from
the default start and from seed 7, among them::

  after boundary 4: group 0 reads 3 members, 2 expected
  after boundary 4: member 24 of group 1 has sink state 3 ... SQ 2; 3, 1, 1 and 1 expected
  rx group 0: 1 frames with rx_err and 13 lost from far packet 3 to 6
  group 2: RS-Ack 0 in add packet 5, 1 expected

The first version of the run expected the remove's RS-Ack in the first add
packet after the boundary that applied it. On the mended RTL of 90adbf5 it
failed on that line alone::

  group 1: RS-Ack 0 in add packet 5, 1 expected (change applied before add packet 5)

The mended sink applies each member's packet on its own but toggles RS-Ack
only at a boundary at which every waited packet is in, because the Murphi
model of the control packets showed that an earlier toggle can let the far
source complete an ADD on the status of a member whose remove was lost (row
M9). The check now holds the remove's toggle one boundary, as specification
section 9.5, rule 2, states. The data change itself is applied at the
boundary that follows the lost packet.

Deskew and K4 alignment (D34, D35, D36)
=======================================

On the RTL of 97d672e the run realign printed among others::

  member 23 trailing group 0 by 480 bytes: status 03b7, delay fail expected
  member 30 of group 0: status 0bb7 beside the trailing member 23, no fail expected
  member 37 of group 1: status 0bb7 0.27 ms after member 38 aligned again without a packet
  group 1 delivered no frame in the 10.61 ms in which member 38 was aligned without a packet
  member 0: MFAS check failed 2.01 ms after the LINE reset   (16 members)

On the mended RTL the run passes from the default start. From seed 7 with
random reset values it fails on both RTLs::

  member 2: K4 multiframe lost 2.04 ms after the LINE reset
  member 11: K4 multiframe lost 2.13 ms after the LINE reset
  group 2 delivered no frame 20.0 ms after the LINE reset

so the loss of alignment across a LINE reset (D35) is mended only in part,
and the seed 7 case stands in the pending list. The seed changes only the
member delays, and the same loss occurs without random reset values. A trace
of member 2 (path of 162 bytes) showed a loss of V5, not an MFAS failure::

  67.8299 ms  last V5 pushed into the drop FIFO before the reset
  68.2536 ms  LINE reset, drop FIFO out of service until 68.2543 ms
  68.3299 ms  V5 on the bus, discarded, since pushes wait for drop_c1j1
  68.4550 ms  expected position without V5: bridged, frame 6 to 7, missed = 1
  68.8299 ms  V5 missing, since the add output that loops back was blank
  68.9550 ms  expected again with missed = 1: loss of V5, alignment lost

The drop side counts every bridged expected position as a missed V5
(``locked`` and ``missed`` in ``vcat_k4_drop``), also one that a drop FIFO
reset moved or swallowed. A trial that counts no position as missed until the
settling count of 16,384 bytes has run passed from seed 7 and from the default
start. It is not in this layout.

From seed 11 with random reset values the run fails on both RTLs and passes
from the same seed without them. From 16.45 ms the add side of groups 1 to 3
loses GFP delineation (``add group 1: cHEC error in sync``), and from 17.87 to
43.8 ms the chip drives 14,120 words of group 2 on the receive port with no
``rx_sop`` (``rx group 2: word outside a frame``). The reset lists of the GFP
sink, the sink queue, the receive port and the source reader were read and
are complete. The state that causes it was not found.

Unchecked
=========

- After a CORE reset the chip took about 107 longest frames of one group from
  the switch before the group carried payload again, and none reached the add
  bus. The specification does not say what happens to them, and no run
  judges it.
- The first-word bound of 9 ``line_clk`` cycles was reached in the
  receive_resets run, which allows 10.
- The realign run provokes the MFAS failure by timing the reset to a drop frame
  start while the add side sends K4 multiframe bit 7, and watches alignment for
  20 ms after the reset only.
- sink_changes checks the sink states 4 ms after each far packet starts and
  compares RS-Ack on the add bus for one member of each group.
