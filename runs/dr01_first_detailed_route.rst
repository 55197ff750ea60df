==================================================
dr01: first detailed route
==================================================

The first detailed route (dr01) ran on the hold-repaired design of hr01,
with fillers placed ahead of it, on Metal2 to Metal5. The global route of
the stage overflowed the reduced capacities by 3,911 tracks, all on edges
that still had free tracks, and the router closed every signal net within
five iterations. It left 176 violations, all in the power grid::

  112  Cut Short    TopVia2    VDD   notch ring
   56  Cut Spacing  TopVia2    VDD   notch ring
    6  Short        TopMetal1  VDD against VSS and the VDD pads (north, south)
    2  Short        TopMetal2  VDD against the VDD pads (west)

Two faults of the grid script caused them. The TopMetal1 and TopMetal2
straps of VDD next to the notch lie on the ring wires that close the ring
along the notch, and the script put its own via beside the strap's via at
each crossing. The straps from the VDD pads ran from the pads' VDD bus on
TopMetal1, across the VSS bus, which the pads carry on every layer but
TopMetal2, and on the west and east sides started 1.5 um outside the VDD
pin of TopMetal2.

The ring script now skips a crossing where a TopVia2 of the same net is
already there, and every VDD pad strap runs on TopMetal2 from inside the
pin. The placement is unchanged by this (hr01 repeated to the picosecond).

=======  ==============================  ==========  ==========  ===========
Run      Grid                            Violations  Antennas    Route time
=======  ==============================  ==========  ==========  ===========
dr01     as placed in pl05               176         0           17 s
dr02     ring vias and VDD pad straps    0           0           13 s
=======  ==============================  ==========  ==========  ===========

In dr02 the router cured 238 antenna violations of the global route itself, with
three diodes, and check_antennas found none afterwards. Its report says that
28% of the wire lies off the tracks. The routed design has not been through
the kit's DRC deck yet, so the count above is the router's own.

Hold on the routes
==================

Extracted with the kit's RC rules, the routes of dr02 kept setup (+0.676 ns
at the slow corner) but left only 0.031 to 0.042 ns of hold at the SRAM
mask and data inputs, even after two rounds of hold repair on the global
routes (hr02). That leaves little for the difference between the flow's
extraction and sign-off's. In dr03 the routing stage repairs hold on the
extracted wires to the flow's margin of 0.1 ns and routes the changed nets
again.

=======  ========================  =========  =========  =========  ============
Run      Hold repair               Setup      Hold       Hold       Hold buffers
                                   slow ns    slow ns    fast ns    (cell area)
=======  ========================  =========  =========  =========  ============
dr02     global routes, 1 round    +0.676     +0.040     +0.031     4,336 (2.6%)
dr02b    global routes, 2 rounds   +0.670     +0.040     +0.042     5,077 (3.0%)
dr03     also on extracted wires   +0.643     +0.296     +0.132     7,388 (3.9%)
=======  ========================  =========  =========  =========  ============

The repair found 163 endpoints under the margin and added 2,311 buffers.
Its new routes closed with no violations, and the stage takes 1 min 20 s.
Both corners are timed with the one RC model that the kit's rules file
holds, so the fast corner's wires are not its own, and the SRAM timing rests
on the kit's Liberty views of the macros.

Newest RTL
==========

Dr04 ran the whole flow, from synthesis to the GDS, on the tree of 7c55d36
with its new receive queue threshold (65,697 cells after synthesis). The
placed design and its trial route (pl07) came out better than pl05, and the
checks of the floorplan passed unchanged.

=======  =========  =========  =========  =========  ==========  ==========  ============
Run      Placed     Trial GR   GR over-   Setup      Hold        Hold        Hold buffers
         WNS ns     overflow   flow       slow ns    slow ns     fast ns     (cell area)
=======  =========  =========  =========  =========  ==========  ==========  ============
dr03     +0.679     2,791      3,911      +0.643     +0.296      +0.132      7,388 (3.9%)
dr04     +0.876     847        881        +0.859     +0.311      +0.130      7,400 (3.7%)
dr05     +1.100     1,950      2,160      +0.513     +0.233      +0.136      7,095 (3.8%)
=======  =========  =========  =========  =========  ==========  ==========  ============

Dr05 repeated the flow on ff7cee4 with a change of the line interface
from the working tree (17,203 registers). Both routes again closed with no
violations and no antenna faults. The worst routed setup path of dr05 ends
in the GFP sink (s2_left[9]). After the tree of dr05 the shift groups
spread by 0.114 to 0.133 ns, and the SRAM clocks lead their registers by
0.82 to 0.89 ns (context SRAM not measured).
The flow from synthesis to the routed database takes about 4 min on 8
threads, and the GDS with its fill about 5 min more.
