# ============================================================================
# stream_gds.py : chip GDS from the routed DEF and the kit's layouts
# ============================================================================
# Run in KLayout batch mode with -rd def=, lefs=, layouts=, seal=, tech=,
# map= and output=. Lists are separated by spaces.
import sys

import pya

def_file = globals()["def"]
lef_files = lefs.split()
layout_files = layouts.split()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The DEF reader takes every macro from these layouts by name, so no LEF
# abstract is left in the chip.
cell_layouts = []
for path in layout_files:
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = globals()["map"]
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2
config.read_lef_with_def = False

chip = pya.Layout()
chip.read(def_file, options)
top = chip.top_cell()

# ----------------------------------------------------------------------------
# Missing layouts
# ----------------------------------------------------------------------------
# A macro without a layout would stream as an empty cell
empty = []
for index in top.each_child_cell():
    cell = chip.cell(index)
    if not cell.name.startswith("VIA_") and cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print("stream_gds: cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------
ring = pya.Layout()
ring.read(seal)
ring_top = ring.top_cell()
ring_cell = chip.create_cell(ring_top.name)
ring_cell.copy_tree(ring_top)
top.insert(pya.CellInstArray(ring_cell.cell_index(), pya.Trans()))

# LEF outlines and blockages are drawing aids, not mask data
for info in chip.layer_infos():
    if info.name in ("OUTLINE", "PLACEMENT_BLK", "REGIONS"):
        chip.delete_layer(chip.layer(info))

save = pya.SaveLayoutOptions()
save.write_context_info = False
chip.write(output, save)
print("stream_gds: %s, %d cells, die %s" % (output, chip.cells(), top.dbbox()))
