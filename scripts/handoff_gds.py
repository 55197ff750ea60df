# ============================================================================
# handoff_gds.py : final GDS read back against the abstract
# ============================================================================
# Run in KLayout batch mode with -rd gds= and lef=.
import re

import pya

SEAL_LAYER = (39, 4)
FILLER_DATATYPE = 22
FILLED = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
          ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]

# ----------------------------------------------------------------------------
# Size of the chip in its abstract
# ----------------------------------------------------------------------------
with open(lef) as handle:
    text = handle.read()
size = re.search(r"MACRO vcat_chip\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S)
if not size:
    raise SystemExit("handoff_gds: no SIZE of vcat_chip in %s" % lef)
width, height = float(size.group(1)), float(size.group(2))

# ----------------------------------------------------------------------------
# One top cell of that size, sealed and filled
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["vcat_chip"]:
    raise SystemExit("handoff_gds: top cells %s, expected vcat_chip alone" % tops)
top = layout.top_cell()
box = top.dbbox()
if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    raise SystemExit("handoff_gds: GDS is %.3f x %.3f um, the abstract %.3f x %.3f um"
                     % (box.width(), box.height(), width, height))

seal = layout.find_layer(*SEAL_LAYER)
if seal is None or top.dbbox_per_layer(seal) != box:
    raise SystemExit("handoff_gds: the seal ring on %d/%d does not span the die" % SEAL_LAYER)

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
        raise SystemExit("handoff_gds: no fill on %s (%d/%d)" % (name, number, FILLER_DATATYPE))
    shapes[name] = count

print("handoff_gds: top cell vcat_chip, %.1f x %.1f um as in the abstract, seal ring on %d/%d spans the die"
      % (box.width(), box.height(), SEAL_LAYER[0], SEAL_LAYER[1]))
print("handoff_gds: fill tiles " + ", ".join("%s %d" % (name, count) for name, count in shapes.items()))
