===============================================================
tb01: bench runs for the open review rows, and three RTL faults
===============================================================

Run tb01 is the set of testbench runs on the RTL that added checks for the
review rows that no run covered (specification section 17.2), each built with
the sign-off command's own Verilator options and run alone. Three of the new
checks failed on the RTL of a1cc43e and led to RTL changes after freeze
(rows D28, D29 and D30), and one failed on a fault of the testbench itself.
Run bt6 is the sign-off command's design and bench checks on 3f16f6c, the
tree that holds all of them: design 14 of 14 and bench 11 of 11 items, the six
runs taking 1,871 s together on a loaded machine.

MST sent one packet late (D30)
==============================

The lcas run now checks the MST that the chip sends for its LCAS groups after
the LINE reset, up to the first add packet that carries SQ 0 to 7. It failed
at that packet on every RTL::

  MFI 8 packet: groups 2 and 3 sent 11111111, the pass had computed
  11100000 and 00000000

The K4 unit takes ``tx_mst`` at the start of each packet, so that the CRC-3
covers the bits sent, while the LCAS sink computed the octet of that same
packet in the pass after the start. Packet *k* carried the octet of packet
*k* - 1 under the SQs of octet *k*. 734c888 makes the pass compute the octet
of packet *k* + 1. The lcas run then passes from seeds 13 and 2.

Deskew start of a fixed group (D28)
===================================

The SYNC check of the lcas run now has its lower bound on in every run. On the
RTL of a1cc43e it failed at seeds 13 and 7::

  group 1 in GFP sync at 18252914.4 ns, before member 33 brought the round

A probe showed member 33 (SQ 1 of fixed group 1) first writing at 18.23 ms
while the group's read had started at packet 1. A fixed group's read count is
set before any member writes, so the start rule for late members never applied
to it. 8cb1410 makes a newly placed group wait for every waited member that
has not yet written, until that member writes or the group's leading live
member is 408 bytes ahead. In trials of 2801957 from seeds 13, 2 and 7 both
fixed groups reach SYNC 18.0 to 37.4 us after their slowest member, within the
new upper bound of 200 us.

Payload over members above a DNU member (D29)
=============================================

The new extra-bench run lcas_source puts SQ 0 of the chip's LCAS group 0 in
DNU at packet 10, while SQ 1 joins and carries the group alone. On the RTL
before b13d1a8 it failed with six errors, among them::

  add group 0: frame 44 damaged (payload header 0, pFCS 1)
  add group 0: cHEC error in sync
  add group 0 carried 0 good frames while B carried it alone, at least 2 expected
  add group 0: frame 84 came where frame 44 (1242 bytes) was due

The GFP source matched the stream position among the payload members against
each member's SQ, so no member took the group's bytes. b13d1a8 has the LCAS
source publish a map of the payload SQs of each group, which the source reader
walks in ascending order. lcas_source then passes, with 88 good frames on the
add side of group 0 and none damaged.

The same run holds a far-end source that puts SQ 0 of a three-member group
in DNU below two payload members. On the RTL it fails on the receive side::

  rx group 3: frame after 59 has rx_err
  rx group 3 delivered 0 good frames while SQ 0 was in DNU, at least 3 expected
  rx group 3: frame 91 came where frame 59 was due

The deskew reader matched read positions 0 to the count less one against each
member's SQ, so the members above the DNU member were not read. e7221a5 has
the LCAS sink keep a map of the SQs in the read order of each group, and the
reader takes the lowest SQ of the map at or above the next one to read. The
run then passes, with 240 frames of that group received and none errored, and
so do the six runs of the design description on the same tree.

A fault of the testbench
========================

With ``rst_n`` pulsed at the specification's minimum of three ``line_clk``
periods instead of four, the lcas run from seed 13 failed on frames 29 to 32
of LCAS group 2, which the switch model took for frames that it had already
seen. The model set its next expected frame from the source that fed the group
at the last reset, which was the switch's own transmit source, and
``plan_lcas_groups`` then gave the group a far-end source without resetting
that count. d59c916 resets it. A probe of the read position showed no lap read
twice and no frame delivered twice.

Figures
=======

The run times on the RTL of 734c888 are listed below.

==============  ==============  ============  =============
Run             Simulated       Wall          Result
==============  ==============  ============  =============
spi             2.2 ms          7 s           BENCH PASS
bist            0.25 ms         1 s           BENCH PASS
workload        39.0 ms         117 s         BENCH PASS
narrow          40.2 ms         120 s         BENCH PASS
lcas            146 ms          465 s         BENCH PASS
rsack           144 ms          463 s         BENCH PASS
==============  ==============  ============  =============

lcas_source took 1,145 s for 314 ms on the RTL of b13d1a8.

Not checked
===========

None of these runs has been simulated on a netlist yet. Mutants and coverage
were not run on these trees.
