"""Draws the placed top and its global-route overflow as PNG files.

Usage: draw_top.py CELLS PLACE_PNG [CONGESTION CONGESTION_PNG]

CELLS is the outline list that place.tcl writes, CONGESTION the router's congestion report.
"""
import re
import struct
import sys
import zlib

import numpy

PIXEL_UM = 0.5

COLOURS = {
    "lane": (205, 205, 215),
    "tap": (150, 150, 150),
    "logic": (60, 150, 60),
    "buffer": (230, 160, 40),
    "flop": (40, 80, 200),
    "pin": (200, 0, 0),
}


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def read_cells(path):
    cells = []
    die = None
    for line in open(path):
        fields = line.split()
        if fields[0] == "die":
            die = [int(value) for value in fields[1:6]]
        else:
            cells.append((fields[0], [int(value) for value in fields[1:5]]))
    if die is None:
        raise SystemExit(f"{path}: no die line")
    return die, cells


def paint(image, box, colour, micron, height):
    x0, y0, x1, y1 = (value / micron / PIXEL_UM for value in box)
    left, right = int(x0), max(int(x0) + 1, int(x1))
    top, bottom = height - max(int(y0) + 1, int(y1)), height - int(y0)
    image[max(top, 0):max(bottom, 0), max(left, 0):right] = colour


def main():
    if len(sys.argv) not in (3, 5):
        raise SystemExit(__doc__)
    cells_path, place_png = sys.argv[1:3]
    (die_x0, die_y0, die_x1, die_y1, micron), cells = read_cells(cells_path)
    width = int((die_x1 - die_x0) / micron / PIXEL_UM) + 1
    height = int((die_y1 - die_y0) / micron / PIXEL_UM) + 1

    layout = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    for kind in ("lane", "tap", "logic", "buffer", "flop", "pin"):
        for cell_kind, box in cells:
            if cell_kind == kind:
                paint(layout, box, COLOURS[kind], micron, height)
    write_png(place_png, layout)
    if len(sys.argv) == 3:
        print(f"draw_top: {len(cells)} outlines")
        return
    congestion_path, congestion_png = sys.argv[3:5]

    # overflow of every congested gcell, summed over layers and directions
    overflow = numpy.zeros((height, width), dtype=numpy.float64)
    pattern = re.compile(r"overflow:(\d+)")
    box_pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    count = 0
    value = None
    for line in open(congestion_path):
        found = pattern.search(line)
        if found:
            value = int(found.group(1))
            continue
        found = box_pattern.search(line)
        if found and value is not None:
            x0, y0, x1, y1 = (float(number) / PIXEL_UM for number in found.groups())
            overflow[height - max(int(y0) + 1, int(y1)):height - int(y0), int(x0):max(int(x0) + 1, int(x1))] += value
            count += 1
            value = None
    faint = (255 - (255 - layout.astype(numpy.float64)) * 0.3).astype(numpy.uint8)
    heat = faint.copy()
    if overflow.max() > 0:
        level = numpy.clip(overflow / numpy.percentile(overflow[overflow > 0], 95), 0, 1)
        hot = level > 0
        heat[hot, 0] = 255
        heat[hot, 1] = (220 * (1 - level[hot])).astype(numpy.uint8)
        heat[hot, 2] = 0
    write_png(congestion_png, heat)
    print(f"draw_top: {len(cells)} outlines, {count} congested gcells, peak overflow {overflow.max():.0f}")


if __name__ == "__main__":
    main()
