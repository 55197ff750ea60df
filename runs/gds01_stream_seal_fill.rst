==================================================
gds01: GDS with seal ring and fill
==================================================

The GDS is streamed from the routed DEF by KLayout, with the kit's layouts
of the standard cells, I/O cells, bond pads and SRAMs in place of their LEF
views, and the seal ring that the kit's ``sealring.py`` draws for the
3,500 um die. A macro that has no layout stops the stream: with the SRAM
layouts left out of the list, it failed with::

  stream_gds: cells without a layout: RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

Fill
====

The kit's ``filler.py`` was not used. The fill is the flow's own, so that
its keep-outs follow the layout. Each layer is tiled on the filler datatype,
away from the drawn wires and vias of the layer and out of every pad and
bond pad. Activ, GatPoly and Metal1 fill stays out of the standard cell
rows, which are full of filler cells, and Activ and GatPoly tiles alternate
in bands. Metal5 and the top metals are filled over the SRAMs as well,
which hold no metal above Metal4.

The kit's density deck (``run_drc.py --density_only``) was run on the GDS of
dr03 with two versions of the fill. The first used one tile size per layer
at 1.5 to 2 um from the wires. It left 94 density markers: the global
minima of Activ, GatPoly, Metal1 and Metal2, 4 windows of 800 um on Activ
and 86 on Metal1 to Metal5. The second adds a pass of 2 um tiles at 0.5 um from the wires, packs the bands
of Activ and GatPoly closer, and fills Metal5 over the SRAMs.

==========  ==========  ==========  ==========
Layer       First fill  Now         Limit
==========  ==========  ==========  ==========
Activ       31.8%       36.1%       35 to 55%
GatPoly     13.4%       16.0%       15% min
Metal1      34.0%       37.6%       35 to 60%
Metal2      25.6%       33.0%       35 to 60%
Metal3      39.5%       46.7%       35 to 60%
Metal4      39.6%       48.4%       35 to 60%
Metal5      35.8%       49.4%       35 to 60%
TopMetal1   38.9%       42.3%       25 to 70%
TopMetal2   31.4%       33.9%       25 to 70%
==========  ==========  ==========  ==========

Six markers are left: the global density of Metal2 (33.0% against 35%) and
five windows of Metal2 and Metal3 in the west arm between x = 400 and
1,600 um and y = 1,600 and 2,800 um, at 18.1 to 24.3% against 25%. The
density run takes 23 min, and the fill about 5 min.

Other checks
============

The kit's full deck (``--disable_extra_rules --no_density``) ran on the GDS
of dr03 with the first fill. The table below lists what it found. The
angle table had not finished after 32 min and was stopped, so it is
unchecked.

=====================  =======  ==============================================
Rule                   Markers  Where
=====================  =======  ==============================================
metal1_pin_Offgrid     14,220   Metal1 pin shapes of the kit's SRAM layouts
Pad.fR (recommended)   1,248    pad metals where the I/O cells meet bond pads
all other tables       0
=====================  =======  ==============================================

The kit's own SRAM layouts hold Metal1 pin shapes off the 5 nm grid (795
of 22,949 in the 512x64 macro, 571 of 16,643 in the 64x64 macro, counted
on the kit's GDS alone), so the offgrid markers come with the macros. The
filler tables have not been run on the second fill. Fill is not counted in
the flow's extraction, so its effect on timing is not measured. The fill
also covers the notch, which holds no cells, rows, signal wires or grid.
