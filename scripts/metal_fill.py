# ============================================================================
# metal_fill.py : tiled density fill of the chip GDS
# ============================================================================
# Run in KLayout batch mode with -rd input= and output=.
import pya

# ----------------------------------------------------------------------------
# Fill rules by layer
# ----------------------------------------------------------------------------
# Tile width and height, space between tiles and distance to drawn shapes,
# in um, each at or above the kit's filler rules. A second, smaller tile
# fills what the first leaves between the wires, nearer to them. Fill shapes
# go on the filler datatype (22), which the kit's density rules count with
# the drawn layer.
FILL = [
    # name        layer  tile_w  tile_h  space  distance  small  small_space  small_distance
    ("Activ",         1,    5.0,    4.0,   1.0,     1.5,   None,  None,        None),
    ("GatPoly",       5,    5.0,    2.0,   0.8,     1.5,   None,  None,        None),
    ("Metal1",        8,    5.0,    2.0,   0.6,     1.0,    2.0,   0.6,         0.5),
    ("Metal2",       10,    5.0,    2.0,   0.6,     1.0,    2.0,   0.6,         0.5),
    ("Metal3",       30,    5.0,    2.0,   0.6,     1.0,    2.0,   0.6,         0.5),
    ("Metal4",       50,    5.0,    2.0,   0.6,     1.0,    2.0,   0.6,         0.5),
    ("Metal5",       67,    5.0,    2.0,   0.6,     1.0,    2.0,   0.6,         0.5),
    ("TopMetal1",   126,    5.0,   10.0,   3.0,     5.0,   None,  None,        None),
    ("TopMetal2",   134,    5.0,   10.0,   3.0,     5.0,   None,  None,        None),
]
FILLER_DATATYPE = 22
SEAL_LAYER = (39, 4)

# Front-end fill stays out of every cell, and Metal1 fill out of the
# standard cells, whose own shapes are not flattened for it. Activ and
# GatPoly fill alternate in bands, each tile row 1.2 um from the next.
CELL_KEEPOUT = {"Activ", "GatPoly", "Metal1"}
PAD_PREFIXES = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
MACRO_PREFIXES = ("RM_IHPSG13_",) + PAD_PREFIXES

# The SRAMs hold no metal above Metal4, so Metal5 and the top metals are
# filled over them too, between the straps of their grid
OVER_SRAM = {"Metal5", "TopMetal1", "TopMetal2"}
FRONT_GAP = 1.2
BANDS = {"Activ": (0.0, 4.0 + FRONT_GAP), "GatPoly": (4.0 + FRONT_GAP, 2.0 + FRONT_GAP)}

# The seal ring takes the outer 70 um of the die, and fill starts 10 um
# inside it
SEAL_MARGIN = 80.0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# ----------------------------------------------------------------------------
# Area inside the seal ring, less macros and pads
# ----------------------------------------------------------------------------
seal = layout.find_layer(*SEAL_LAYER)
if seal is None:
    raise SystemExit("metal_fill: no seal ring boundary on %d/%d" % SEAL_LAYER)
chip_area = pya.Region(top.bbox_per_layer(seal).enlarged(-um(SEAL_MARGIN)))

macro_outlines = pya.Region()
pad_outlines = pya.Region()
cell_outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or not instance.cell.bbox_per_layer(seal).empty():
        continue
    box = instance.bbox()
    if name.startswith(MACRO_PREFIXES):
        macro_outlines.insert(box)
    if name.startswith(PAD_PREFIXES):
        pad_outlines.insert(box)
    cell_outlines.insert(box)
macro_outlines.merge()
pad_outlines.merge()
cell_outlines.merge()
print("metal_fill: macros and pads in %d outlines, fill inside %s" % (macro_outlines.count(), chip_area.bbox()))

# ----------------------------------------------------------------------------
# Fill, layer by layer
# ----------------------------------------------------------------------------
def fill_with(region, name, layer, tile_w, tile_h, space_x, space_y, remaining):
    """Tiles the region and returns the tile count."""
    cell = layout.create_cell("FILL_%s_%gx%g" % (name, tile_w, tile_h))
    cell.shapes(layout.layer(layer, FILLER_DATATYPE)).insert(pya.Box(0, 0, um(tile_w), um(tile_h)))
    footprint = pya.Box(0, 0, um(tile_w + space_x), um(tile_h + space_y))
    margin = pya.Vector(um(space_x), um(space_y))
    top.fill_region(region, cell.cell_index(), footprint, None, remaining, margin, None, pya.Box())

    # The fill comes as arrays of tiles
    tiles = 0
    for instance in cell.each_parent_inst():
        array = instance.inst()
        tiles += array.size() if array.is_regular_array() else 1
    return tiles


def free_area(name, layer, distance):
    """Area inside the seal ring at the distance from the layer's shapes."""
    drawn = layout.find_layer(layer, 0)
    blocked = pya.Region()
    # The wires and their vias count, while macros, pads and cells are kept
    # out by their outlines, so their insides are not flattened.
    if drawn is not None:
        shapes = top.begin_shapes_rec(drawn)
        for prefix in MACRO_PREFIXES + ("sg13g2_", "sealring"):
            shapes.unselect_cells(prefix + "*")
        blocked.insert(shapes)
    blocked.merge()
    blocked.size(um(distance))
    outlines = pad_outlines if name in OVER_SRAM else macro_outlines
    blocked += outlines.sized(um(distance))
    if name in CELL_KEEPOUT:
        blocked += cell_outlines.sized(um(distance))
    return chip_area - blocked


period = um(sum(BANDS["Activ"][1:] + BANDS["GatPoly"][1:]))
summary = []
for name, layer, tile_w, tile_h, space, distance, small, small_space, small_distance in FILL:

    # In a band the tile rows take the whole height, so the gap to the next
    # band is the space above the tiles
    region = free_area(name, layer, distance)
    space_y = space
    if name in BANDS:
        offset, height = BANDS[name]
        bands = pya.Region()
        box = chip_area.bbox()
        y = box.bottom + um(offset)
        while y < box.top:
            bands.insert(pya.Box(box.left, y, box.right, y + um(height)))
            y += period
        region &= bands
        space_y = height - tile_h

    if small is None:
        tiles = fill_with(region, name, layer, tile_w, tile_h, space, space_y, None)
        area = tiles * tile_w * tile_h
    else:
        tiles = fill_with(region, name, layer, tile_w, tile_h, space, space_y, None)
        large = pya.Region(top.begin_shapes_rec(layout.layer(layer, FILLER_DATATYPE)))
        remaining = free_area(name, layer, small_distance) - large.sized(um(small_space))
        small_tiles = fill_with(remaining, name, layer, small, small, small_space, small_space, None)
        area = tiles * tile_w * tile_h + small_tiles * small * small
        tiles += small_tiles

    share = 100.0 * area / (chip_area.area() * dbu * dbu)
    summary.append((name, tiles, share))
    print("metal_fill: %-10s %8d tiles" % (name, tiles))

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)

print("metal_fill: %-10s %8s %12s" % ("Layer", "Tiles", "Fill % area"))
for name, tiles, share in summary:
    print("metal_fill: %-10s %8d %12.1f" % (name, tiles, share))
