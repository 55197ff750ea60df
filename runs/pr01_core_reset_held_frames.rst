==================================================
pr01: frames held in the source after a CORE reset
==================================================

Run pr01 is a simulation probe of specification section 11.3, which says
that a group carrying no payload sends nothing and that the frames in its
share wait until it carries payload again. It ran on the RTL of df3c7bd with
the testbench of that commit and three probe runs added to it in a working
copy, built and run like the long runs (``make scenarios``, two-state, core
period 8.474 ns), each from the default start and from seeds 2 and 13. The
probe runs are not part of the repository's testbench.

The probe added the runs below to the testbench. In each, four fixed groups
over all 63 members carry traffic first, and then ``SOFT_RESET`` is written
with bit 0 set (a CORE reset alone). The switch model selects a group only on
a ``tx_ptpa`` sample high taken after its previous selection of that group.

==================  ==========================================================
Probe run           After the CORE reset
==================  ==========================================================
core_hold           the shares are empty first; 20 us after the reset the
                    switch offers each group 3 frames of 64 to 300 bytes and 6
                    of 1,600 bytes, and the groups are provisioned 5 ms later,
                    each ``GROUP_CONFIG`` before its members
core_hold_traffic   the switch goes on sending and the groups are provisioned
                    at once, each ``GROUP_CONFIG`` before its members
core_hold_last      as core_hold_traffic, with every ``MEMBER_CONFIG`` written
                    first and each ``GROUP_CONFIG`` last
==================  ==========================================================

The add-side GFP checker of the testbench skips the frame whose core header
ends its hunt, as a receiver does. For these runs it also checked that frame
where both scramblers were known to start from zero, so that every frame on
the add bus was judged.

Result
======

core_hold passed from all three starts. Before the new provisioning every
group read ``FRAMES_SENT`` 0, ``IDLE_FRAMES`` 0, ``ABORTED`` 0 and
``SOURCE_STATE`` 0x03 with the overflow bit clear, and the add bus carried
no payload byte other than 0 for the group. The switch was held inside its
fifth or sixth frame::

  5 ms after the offer, unprovisioned: group 0 FRAMES_IN 5 FRAMES_SENT 0 IDLE_FRAMES 0 OVERSIZE 0 UNDERSIZE 0 ABORTED 0 FREE_BYTES 224 SOURCE_STATE 0003 (overflow 0)
  group 0 unprovisioned: switch completed 5 frames, 58 bytes into frame 6, add side 0 good, 0 damaged, 0 nonzero payload bytes, checker state 0, tx_ptpa held 1

Every member carried payload 27.03 to 27.16 ms after provisioning began,
and all 9 frames of each group left on the add bus whole and in order
between 27.19 and 29.66 ms. ``FRAMES_IN`` and ``FRAMES_SENT`` then read 9,
``FREE_BYTES`` 4,096 and ``ABORTED`` 0::

  group 0: add side 9 good, 0 damaged, 0 lost, next frame 25, first by 27.200 ms and ninth by 29.400 ms after provisioning began; receive side 5 good

core_hold_traffic failed from all three starts. ``FRAMES_SENT`` reached
``FRAMES_IN`` and no frame was aborted, but 36 to 59 frames of each group
did not reach the add-side checker whole. The first add packet after the
reset started 163 to 213 us after the reset write, inside the 0.30 ms that
the 67 provisioning writes take. With its group enabled first, a fixed
member carries payload from the second ``add_packet_start`` after its own
write (specification sections 9.2 and 9.3), so the members written before
that packet start carried payload 16 ms before the rest::

  CORE reset written at 34433467.0 ns
  add_packet_start at 34621293.9 ns
  provisioning written from 34438717.0 ns to 34736867.0 ns, add packet starts 2 then 2
  add_packet_start at 50621188.9 ns
  source payload counts 10 9 9 9 at 50621188.9 ns
  add_packet_start at 66621083.9 ns
  source payload counts 16 16 15 16 at 66621083.9 ns
  group 0: switch started frames 16 to 91, add side 22 good from frame 70 to 91, 1 damaged; receive side 17 good

For those 16 ms the source spread each group's frames over the members that
carried payload, and a fixed-group receiver, which reads every member, could
not delineate them. The losses from the three starts are listed below.

========  ============================  ====================  ================
Start     ``FRAMES_IN``, groups 0 to 3  Good on the add bus   Lost
========  ============================  ====================  ================
default   76, 77, 67, 73                22, 18, 23, 26        54, 59, 44, 47
seed 2    73, 80, 75, 71                19, 23, 19, 16        54, 57, 56, 55
seed 13   60, 54, 54, 67                23, 16, 18, 17        37, 38, 36, 50
========  ============================  ====================  ================

core_hold_last passed from all three starts. With the group enable written
after the members, every member of a group began to carry payload at the
same packet start, 32.2 ms after provisioning began, and every frame that
the chip took reached the add bus whole and in order::

  group 0: switch started frames 16 to 34, add side 19 good from frame 16 to 34, 0 damaged; receive side 13 good

========  =================================  ====================
Start     ``FRAMES_IN`` and ``FRAMES_SENT``  Good on the add bus
========  =================================  ====================
default   19, 17, 20, 17                     19, 17, 20, 17
seed 2    22, 16, 20, 24                     22, 16, 20, 24
seed 13   21, 17, 19, 22                     21, 17, 19, 22
========  =================================  ====================

Each run simulated 70.8 to 72.6 ms in 358 to 403 s of wall time.

Diagnosis and outcome
=====================

The held frames are kept and sent, as section 11.3 says. A fixed group whose
provisioning writes straddle an add packet start carries payload on part of
its members for one packet, and the frames sent meanwhile are lost at a
far end that reads every member. Right after a CORE reset, the first add
packet starts within about 0.2 ms, so provisioning at once nearly always
straddles it. Section 9.2 now gives the start rule and the order that avoids
the split (members first, group enable last), and the integration notes'
bring-up follows that order.

The reader of the GFP source sends a waiting frame as soon as its group
carries payload, with no idle frame ahead of it (``NEXT`` state of the
source reader). A far end that is hunting takes that frame's core header for
its delineation and loses the frame (section 11.5). Section 11.3 says so, and
the README lists it as open, since only an RTL change would avoid it.

Unchecked
=========

- ``tx_ptpa`` was not sampled directly. That it held the switch rests on
  ``SOURCE_STATE`` bit 3 at 0, ``FREE_BYTES`` under 256, the clear overflow
  bit and the switch model's selection rule.
- The chip's own receive side, on the looped-back add bus, delivered 5 of the
  9 frames of each group in core_hold. That was not examined.
- No probe ran a provisioning that straddles a packet start without a reset,
  a far-end receiver that hunts, or a gate-level netlist.
