#!/usr/bin/env python3
# ============================================================================
# drop_map.py : picture of the static drop of one rail
# ============================================================================
"""Draw the solver's pin voltages of one rail as a PNG drop map.

Each pixel takes the worst drop of the pins inside it, scaled by the given
factor. The colour runs from blue (no drop) through green and yellow to red
at the worst drop of the rail, and white marks a drop over the limit. Pixels
without a pin stay dark grey, so the notch and the macros show as they are.
"""

import argparse
import csv
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
EMPTY = (40, 40, 40)
MARK = (255, 0, 255)


def colour(share):
    """Colour of a drop that is this share of the limit."""
    if share > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 200, 0)), (0.66, (255, 230, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for rgb in pixels[y * width:(y + 1) * width] for value in rgb)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--voltages", required=True, help="voltage file of the solver")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on the computed drop")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--die-um", type=float, required=True)
    parser.add_argument("--pixel-um", type=float, default=10.0)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    size = int(round(options.die_um / options.pixel_um))
    worst = [None] * (size * size)
    peak = (0.0, 0.0, 0.0)
    with open(options.voltages) as handle:
        reader = csv.reader(handle)
        if next(reader) != HEADER:
            sys.exit(f"drop_map: unexpected header in {options.voltages}")
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = options.scale * (volts if options.net == "VSS" else options.supply - volts)
            column = min(size - 1, max(0, int(x / options.pixel_um)))
            line = min(size - 1, max(0, size - 1 - int(y / options.pixel_um)))
            index = line * size + column
            if worst[index] is None or drop > worst[index]:
                worst[index] = drop
            if drop > peak[0]:
                peak = (drop, x, y)
    if all(value is None for value in worst):
        sys.exit(f"drop_map: no pins in {options.voltages}")

    limit = options.limit_pct / 100.0 * options.supply
    pixels = [EMPTY if value is None else (255, 255, 255) if value > limit else colour(value / peak[0])
              for value in worst]

    # The worst pin gets a small cross
    column = min(size - 1, int(peak[1] / options.pixel_um))
    line = min(size - 1, size - 1 - int(peak[2] / options.pixel_um))
    for step in range(-4, 5):
        for x, y in ((column + step, line), (column, line + step)):
            if 0 <= x < size and 0 <= y < size:
                pixels[y * size + x] = MARK

    write_png(options.output, pixels, size, size)
    print(f"drop_map: {options.net} worst {1e3 * peak[0]:.2f} mV at ({peak[1]:.1f}, {peak[2]:.1f}) um, "
          f"limit {1e3 * limit:.1f} mV, blue 0 to red {1e3 * peak[0]:.2f} mV, {options.pixel_um:g} um a pixel, "
          f"{options.output}")


if __name__ == "__main__":
    main()
