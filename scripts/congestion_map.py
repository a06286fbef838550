#!/usr/bin/env python3
"""Draw the global router's use of the gcells around the notch corner as a PNG.

usage: congestion_map.py MAP.csv PICTURE.png

MAP.csv holds 'gcell,x0,y0,x1,y1,use' rows (use over the signal layers, 1.0 = full),
'block,name,x0,y0,x1,y1' rows and one 'corner,x,y' row, all in microns.
"""
import struct
import sys
import zlib

SCALE = 6


def colour(use):
    """Green below half full, through yellow to red at full, magenta beyond."""
    if use > 1.0:
        return (200, 0, 200)
    if use < 0.5:
        return (40, int(80 + 240 * use), 40)
    share = (use - 0.5) * 2
    return (int(120 + 135 * share), int(200 * (1 - share) + 30), 20)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\0" + bytes(channel for pixel in pixels[row * width:(row + 1) * width] for channel in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    gcells, blocks, corner = [], [], None
    with open(argv[1]) as source:
        for line in source:
            fields = line.strip().split(",")
            if fields[0] == "gcell":
                gcells.append([float(value) for value in fields[1:]])
            elif fields[0] == "block":
                blocks.append([float(value) for value in fields[2:]])
            elif fields[0] == "corner":
                corner = [float(value) for value in fields[1:]]
    x_min = min(cell[0] for cell in gcells)
    y_min = min(cell[1] for cell in gcells)
    x_max = max(cell[2] for cell in gcells)
    y_max = max(cell[3] for cell in gcells)
    width = int((x_max - x_min) * SCALE)
    height = int((y_max - y_min) * SCALE)
    pixels = [(0, 0, 0)] * (width * height)

    def fill(x0, y0, x1, y1, value, outline=False):
        left, right = int((x0 - x_min) * SCALE), int((x1 - x_min) * SCALE)
        top, bottom = int((y_max - y1) * SCALE), int((y_max - y0) * SCALE)
        for row in range(max(top, 0), min(bottom, height)):
            for column in range(max(left, 0), min(right, width)):
                if not outline or row in (top, bottom - 1) or column in (left, right - 1):
                    pixels[row * width + column] = value

    for x0, y0, x1, y1, use in gcells:
        fill(x0, y0, x1, y1, colour(use))
    for x0, y0, x1, y1 in blocks:
        fill(x0, y0, x1, y1, (230, 230, 230), outline=True)
    if corner:
        fill(corner[0], corner[1], x_max, y_max, (0, 0, 0))
    write_png(argv[2], pixels, width, height)


if __name__ == "__main__":
    main(sys.argv)
