# ============================================================================
# metal_fill.py : tiled density fill of the chip GDS
# ============================================================================
# Run in KLayout batch mode with -rd input= and output=.
import pya

# ----------------------------------------------------------------------------
# Fill rules by layer
# ----------------------------------------------------------------------------
# Each layer is tiled in passes, and each pass fills only what the passes
# before it left. A pass gives the tile width and height and the space
# between its tiles, in um. Distance is to the drawn shapes of the layer.
# Fill shapes go on the filler datatype (22), which the kit's density rules
# count with the drawn layer.
#
# Every metal tile is a separate rectangle of 1 to 5 um a side, at least
# 0.43 um from the next tile and from drawn metal, so it meets the kit's
# filler width, filler space and space to drawn metal (1.0 to 5.0, 0.42 and
# 0.42 um) by construction. Pieces cut from the free area as it lay broke
# the width and space rules at their notches. The first pass keeps 0.6 um
# between its tiles, which holds open areas near 69%, under the 75% window
# maximum. The later passes fill the gaps between wires, each with as many
# tile origins as find room.
METAL_SPACE = 0.43
METAL_PASSES = [(5.0, 2.0, 0.6)] + [(width, height, METAL_SPACE) for width, height in (
    (5.0, 2.0), (2.0, 5.0), (3.0, 2.0), (2.0, 3.0), (2.0, 2.0), (5.0, 1.0), (1.0, 5.0),
    (3.0, 1.0), (1.0, 3.0), (2.0, 1.0), (1.0, 2.0), (1.0, 1.0))]
METAL_DISTANCE = 0.43

# Metal5 lies open over the SRAMs, so its first pass keeps 0.8 um between
# tiles, to stay clear of the 60% global maximum
METAL5_PASSES = [(5.0, 2.0, 0.8)] + METAL_PASSES[1:]
FILL = [
    # name        layer  distance         passes
    ("Activ",         1, 1.5,             [(5.0, 4.0, 1.0)]),
    ("GatPoly",       5, 1.5,             [(5.0, 2.0, 0.8)]),
    ("Metal1",        8, METAL_DISTANCE,  METAL_PASSES),
    ("Metal2",       10, METAL_DISTANCE,  METAL_PASSES),
    ("Metal3",       30, METAL_DISTANCE,  METAL_PASSES),
    ("Metal4",       50, METAL_DISTANCE,  METAL_PASSES),
    ("Metal5",       67, METAL_DISTANCE,  METAL5_PASSES),
    ("TopMetal1",   126, 5.0,             [(5.0, 10.0, 3.0)]),
    ("TopMetal2",   134, 5.0,             [(5.0, 10.0, 3.0)]),
]
# Space kept between the tiles of one pass and those of the next, and the
# most rounds of a later pass
PASS_MARGIN = METAL_SPACE
REPEATS = 3
FILLER_SPACE = 0.42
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
def fill_with(region, name, layer, tile_w, tile_h, space_x, space_y, remaining, first):
    """Tiles the region and returns the tile count. What is left, less a
    margin around the tiles, goes into remaining unless that is None. Later
    passes tile what is left again, with new origins, while tiles fit."""
    cell = layout.create_cell("FILL_%s_%gx%g_%s" % (name, tile_w, tile_h, "a" if first else "b"))
    cell.shapes(layout.layer(layer, FILLER_DATATYPE)).insert(pya.Box(0, 0, um(tile_w), um(tile_h)))
    tile = pya.Box(0, 0, um(tile_w), um(tile_h))
    row_step = pya.Vector(um(tile_w + space_x), 0)
    column_step = pya.Vector(0, um(tile_h + space_y))
    margin = pya.Vector(um(PASS_MARGIN), um(PASS_MARGIN))

    # KLayout's own repeating fill left tiles of one pass 0.18 to 0.40 um
    # apart, so the repeats are made here
    rounds = 1 if first else REPEATS
    left = region
    for round_number in range(rounds):
        rest = pya.Region() if (remaining is not None or round_number + 1 < rounds) else None
        placed_before = count_tiles(cell)
        # Polygons that take no tile at all come back apart from the parts
        unfilled = pya.Region() if rest is not None else None
        top.fill_region(left, cell.cell_index(), tile, row_step, column_step, None, rest, margin, unfilled,
                        pya.Box())
        if rest is None:
            break
        left = rest + unfilled
        if count_tiles(cell) == placed_before:
            break
    if remaining is not None:
        remaining.assign(left)
    return count_tiles(cell)


def count_tiles(cell):
    """Tiles placed of a fill cell."""
    # The fill comes as arrays of tiles
    tiles = 0
    for instance in cell.each_parent_inst():
        array = instance.inst()
        tiles += array.size() if array.is_regular_array() else 1
    return tiles


def drop_crowded(name, layer):
    """Removes tiles nearer than the filler space to another tile, and
    returns the tiles kept and their area in um2."""
    index = layout.layer(layer, FILLER_DATATYPE)
    tiles = pya.Region(top.begin_shapes_rec(index))
    tiles.merged_semantics = False
    total = tiles.count()
    markers = tiles.space_check(um(FILLER_SPACE)).polygons(1)
    kept = tiles.not_interacting(markers)

    # The regions above read the pass cells lazily, so the kept tiles are
    # copied into their own cell before the pass cells are cleared
    kept_cell = layout.create_cell("FILL_%s" % name)
    kept_cell.shapes(index).insert(kept)
    top.insert(pya.CellInstArray(kept_cell.cell_index(), pya.Trans()))
    # A pass cell that placed no tile would stay behind as a second top cell
    passes = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("FILL_%s_" % name)]
    for number in passes:
        layout.delete_cell(number)
    stored = pya.Region(kept_cell.shapes(index))
    stored.merged_semantics = False
    count = stored.count()
    area = stored.area() * dbu * dbu
    print("metal_fill: %-10s %8d tiles dropped for space" % (name, total - count), flush=True)
    return count, area


def free_area(name, layer, distance):
    """Area inside the seal ring at the distance from the layer's shapes."""
    blocked = pya.Region()
    # The wires, their vias and pins count, while macros, pads and cells are
    # kept out by their outlines, so their insides are not flattened.
    for datatype in (0, 2):
        drawn = layout.find_layer(layer, datatype)
        if drawn is None:
            continue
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
for name, layer, distance, passes in FILL:
    region = free_area(name, layer, distance)

    # In a band the tile rows take the whole height, so the gap to the next
    # band is the space above the tiles
    if name in BANDS:
        offset, height = BANDS[name]
        bands = pya.Region()
        box = chip_area.bbox()
        y = box.bottom + um(offset)
        while y < box.top:
            bands.insert(pya.Box(box.left, y, box.right, y + um(height)))
            y += period
        region &= bands

    tiles = 0
    area = 0.0
    for number, (tile_w, tile_h, space) in enumerate(passes):
        space_y = BANDS[name][1] - tile_h if name in BANDS else space
        remaining = pya.Region() if number + 1 < len(passes) else None
        count = fill_with(region, name, layer, tile_w, tile_h, space, space_y, remaining, number == 0)
        tiles += count
        area += count * tile_w * tile_h
        region = remaining

    # Repeated rounds can still leave a few tiles too close to another, where
    # parts of the free area lie close together
    if len(passes) > 1:
        tiles, area = drop_crowded(name, layer)

    share = 100.0 * area / (chip_area.area() * dbu * dbu)
    summary.append((name, tiles, share))
    print("metal_fill: %-10s %8d tiles" % (name, tiles), flush=True)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)

print("metal_fill: %-10s %8s %12s" % ("Layer", "Tiles", "Fill % area"))
for name, tiles, share in summary:
    print("metal_fill: %-10s %8d %12.1f" % (name, tiles, share))
