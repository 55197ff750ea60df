==============================================================
pl03: corridor between the deskew block and the source buffers
==============================================================

The flow ran through detailed placement and a trial global route on the
working tree on 66f2d03 (67,561 cells after synthesis, 17,470 scan flops).

Die grid
========

The first run asked for a die of 3,510 um. The floorplan placed it on a
20 um grid at 3,500 um and moved the core with it, while the pads, macros and
checks used the computed figures. The die side is now rounded up to 20 um,
and the floorplan stage stops if the die or core differs from the computed
one. Run pl02 is the first with a die of 3,520 um.

Congestion
==========

In pl02 most of the overflow lay in the 65 um between the top of the deskew
block and the bottom of the source buffers, where the centre gap opens::

  ('H', 1300, 1700) 207    ('H', 1300, 1800) 188    ('H', 1200, 1700) 68

The source buffers were moved up into the north band, where only supply
pads and line_clk face them, which widened the corridor to 164 um. The
context SRAM then lay over the top source buffer with 47 um for its pin
channel, so it moved west into the corner of the north band, where the west
side has no signal pads. A run with a placement density of 0.45 (pl04)
spread the logic, lengthened the wires by 10% and moved the overflow to the
mouths of the source channels, so the density stays at 0.50.

=======  ==========================  ========  ==============  ==========
Run      Change                      WNS ns    Overflow        Above 100%
=======  ==========================  ========  ==============  ==========
pl02     die on the 20 um grid       +1.040    857 on 575      0.0%
pl03     corridor 65 to 164 um       +1.099    689 on 618      0.0%
pl04     pl03 at density 0.45        +1.092    1,479 on 1,016  0.0%
=======  ==========================  ========  ==============  ==========

Overflow is in tracks on gcell edges over the reduced capacities, and every
such edge still has free tracks. The remaining overflow of pl03 lies in the
LCAS and K4 logic west of the source buffers (x 700 to 1,300 um, y 2,100 to
2,300 um).
