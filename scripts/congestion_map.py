#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion_map.py
# Picture of the gcells over capacity in a global route
# ------------------------------------------------------------------
"""Draw the router's congestion report over the regions of the floorplan.

Usage: congestion_map.py CONGESTION_RPT REGIONS_RPT OUTLINE_RPT OUT_PNG
"""

import re
import struct
import sys
import zlib

import numpy as np

SCALE = 3.0  # um per pixel

BACKGROUND = (24, 24, 32)
OUTLINE = (150, 150, 160)
STRIP = (70, 110, 200)
# Tracks over capacity, 1 to 5 and more, from yellow to red
RAMP = [(255, 230, 80), (255, 180, 40), (250, 120, 30), (230, 60, 30), (200, 0, 40)]


def read_outline(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(die width|die height) \(um\)\s+([0-9.]+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    if len(values) != 2:
        sys.exit(f"{path}: no die width and height")
    return values["die width"], values["die height"]


def read_regions(path):
    regions = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 7:
                name = fields[0]
                x1, y1, x2, y2 = (float(value) for value in fields[1:5])
                regions.append((name, x1, y1, x2, y2))
    if not regions:
        sys.exit(f"{path}: no regions")
    return regions


def read_congestion(path):
    pattern = re.compile(
        r"congestion:(\d+)\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)")
    entries = []
    with open(path) as handle:
        text = handle.read()
    count = text.count("violation type:")
    for match in pattern.finditer(text):
        excess = int(match.group(1))
        box = tuple(float(value) for value in match.group(2, 3, 4, 5))
        entries.append((excess, box))
    if len(entries) != count:
        sys.exit(f"{path}: {count} entries, {len(entries)} read")
    return entries


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    congestion_path, regions_path, outline_path, out_path = sys.argv[1:]
    die_width, die_height = read_outline(outline_path)
    regions = read_regions(regions_path)
    entries = read_congestion(congestion_path)

    width = int(round(die_width / SCALE))
    height = int(round(die_height / SCALE))
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def pixels(x1, y1, x2, y2):
        column1 = max(0, int(x1 / SCALE))
        column2 = min(width, max(column1 + 1, int(round(x2 / SCALE))))
        row1 = max(0, height - int(round(y2 / SCALE)))
        row2 = min(height, max(row1 + 1, height - int(y1 / SCALE)))
        return row1, row2, column1, column2

    # Router's overflow per gcell (its congestion figure, the tracks over each
    # layer's share, which the total usage less capacity can hide)
    excess = np.zeros((height, width), dtype=np.int32)
    for value, box in entries:
        row1, row2, column1, column2 = pixels(*box)
        excess[row1:row2, column1:column2] += value
    for level, colour in enumerate(RAMP, start=1):
        mask = excess >= level if level == len(RAMP) else excess == level
        image[mask] = colour

    # Region outlines, strips in blue
    for name, x1, y1, x2, y2 in regions:
        colour = STRIP if name.startswith("pins_") else OUTLINE
        row1, row2, column1, column2 = pixels(x1, y1, x2, y2)
        image[row1, column1:column2] = colour
        image[row2 - 1, column1:column2] = colour
        image[row1:row2, column1] = colour
        image[row1:row2, column2 - 1] = colour

    write_png(out_path, image)
    print(f"{out_path}: {len(entries)} gcells over capacity, {sum(value for value, _ in entries)} tracks, "
          f"{width} x {height} pixels at {SCALE} um")


if __name__ == "__main__":
    main()
