# ============================================================================
# handoff_gds.py : final GDS read back against the abstract
# ============================================================================
# Run in KLayout batch mode with -rd gds=, lef= and notch= (x0 y0 x1 y1 in
# um, the notch and its clearance up to the pad ring).
import re
import sys

import pya

SEAL_LAYER = (39, 4)
FILLER_DATATYPE = 22
FILLED = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
          ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]

# KLayout ends a script that raises SystemExit with status 0, so a failure
# writes its message and exits by sys.exit with a status of its own
def fail(message):
    sys.stderr.write("handoff_gds: " + message + "\n")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Size of the chip in its abstract
# ----------------------------------------------------------------------------
with open(lef) as handle:
    text = handle.read()
size = re.search(r"MACRO vcat_chip\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S)
if not size:
    fail("no SIZE of vcat_chip in %s" % lef)
width, height = float(size.group(1)), float(size.group(2))

# ----------------------------------------------------------------------------
# One top cell of that size, sealed and filled
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["vcat_chip"]:
    fail("top cells %s, expected vcat_chip alone" % tops)
top = layout.top_cell()
box = top.dbbox()
if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    fail("GDS is %.3f x %.3f um, the abstract %.3f x %.3f um"
                     % (box.width(), box.height(), width, height))

seal = layout.find_layer(*SEAL_LAYER)
if seal is None or top.dbbox_per_layer(seal) != box:
    fail("the seal ring on %d/%d does not span the die" % SEAL_LAYER)

shapes = {}
for name, number in FILLED:
    index = layout.find_layer(number, FILLER_DATATYPE)
    count = 0
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
    if count == 0:
        fail("no fill on %s (%d/%d)" % (name, number, FILLER_DATATYPE))
    shapes[name] = count

# ----------------------------------------------------------------------------
# Notch: density fill alone
# ----------------------------------------------------------------------------
# The seal ring's boundary layer covers the whole die and is left out
notch_box = pya.DBox(*[float(value) for value in notch.split()])
notch_fill = 0
drawn = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) == SEAL_LAYER:
        continue
    count = 0
    iterator = top.begin_shapes_rec_overlapping(index, notch_box.to_itype(layout.dbu))
    while not iterator.at_end():
        count += 1
        iterator.next()
    if info.datatype == FILLER_DATATYPE:
        notch_fill += count
    elif count:
        drawn[str(info)] = count
if drawn:
    fail("drawn shapes in the notch %s: %s" % (notch_box, drawn))

print("handoff_gds: top cell vcat_chip, %.1f x %.1f um as in the abstract, seal ring on %d/%d spans the die"
      % (box.width(), box.height(), SEAL_LAYER[0], SEAL_LAYER[1]))
print("handoff_gds: fill tiles " + ", ".join("%s %d" % (name, count) for name, count in shapes.items()))
print("handoff_gds: notch %s holds no drawn shape, and %d fill tiles" % (notch_box, notch_fill))
