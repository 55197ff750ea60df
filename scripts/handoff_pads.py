#!/usr/bin/env python3
# ============================================================================
# handoff_pads.py : pad map of the final layout
# ============================================================================
"""Join the planned pad slots with the pads of the final database.

Every pad of the slot table must be placed at its planned centre, within
half a micron, and the database must hold no other pad. The result gives
each pad its slot, cell, kind and the centres of pad cell and bond pad.
"""

import argparse
import csv
import sys

TOLERANCE_UM = 0.5
EXPECTED = {"signal": 80, "core supply": 10, "I/O supply": 10}


def rows(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slots", required=True, help="slot table of scripts/pad_map.tcl")
    parser.add_argument("--placed", required=True, help="pads of the final database")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    slots = rows(options.slots)
    placed = rows(options.placed)
    free = list(placed)
    joined = []
    for slot in slots:
        x, y = float(slot["cell_x_um"]), float(slot["cell_y_um"])
        match = [pad for pad in free if pad["pad"] == slot["pad"]
                 and abs(float(pad["pad_x_um"]) - x) <= TOLERANCE_UM
                 and abs(float(pad["pad_y_um"]) - y) <= TOLERANCE_UM]
        if len(match) != 1:
            sys.exit(f"handoff_pads: {slot['side']} slot {slot['slot']} ({slot['pad']}) has "
                     f"{len(match)} placed pads at ({x}, {y})")
        free.remove(match[0])
        joined.append((slot, match[0]))
    if free:
        sys.exit(f"handoff_pads: {len(free)} placed pads have no slot, first {free[0]['pad']}")

    counts = {kind: sum(1 for slot, _ in joined if slot["kind"] == kind) for kind in EXPECTED}
    if counts != EXPECTED:
        sys.exit(f"handoff_pads: pad counts {counts}, expected {EXPECTED}")

    with open(options.output, "w", newline="") as handle:
        handle.write("# Written by scripts/handoff_pads.py from the slot table and the final database\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["side", "slot", "pad", "kind", "cell", "pad_x_um", "pad_y_um", "bond_x_um", "bond_y_um"])
        for slot, pad in joined:
            writer.writerow([slot["side"], slot["slot"], slot["pad"], slot["kind"], pad["cell"],
                             pad["pad_x_um"], pad["pad_y_um"], pad["bond_x_um"], pad["bond_y_um"]])
    print(f"handoff_pads: {len(joined)} pads at their slots, {counts['signal']} signal, "
          f"{counts['core supply']} core supply, {counts['I/O supply']} I/O supply")


if __name__ == "__main__":
    main()
