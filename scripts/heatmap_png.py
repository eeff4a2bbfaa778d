#!/usr/bin/env python3
"""Routing-congestion heat map as a PNG, with the macro outlines of the DEF."""

import argparse
import csv
import re
import struct
import sys
import zlib


def colour(percent):
    """Blue at 0%, green at 50%, yellow at 80%, red at 100% and above."""
    stops = [(0, (40, 60, 160)), (50, (40, 170, 80)), (80, (240, 220, 40)), (100, (220, 30, 30))]
    percent = max(0.0, min(100.0, percent))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if percent <= high:
            share = (percent - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def read_cells(path):
    cells = []
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header is None or len(header) != 5:
            sys.exit(f"{path}: not a heat map table (header {header})")
        for row in rows:
            try:
                cells.append(tuple(float(value) for value in row))
            except ValueError:
                sys.exit(f"{path}: unparsed line {row}")
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells


def read_macros(path, names):
    """Die box and the boxes of components whose master is one of names, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    boxes = []
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)"
    for instance, master, x, y, orient in re.findall(pattern, text):
        if master in names:
            boxes.append((master, float(x) / units, float(y) / units))
    return die, boxes


def read_sizes(paths, names):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for master, width, height in re.findall(r"MACRO (\S+)(?:(?!END).)*?SIZE (\S+) BY (\S+) ;", text, re.S):
            if master in names:
                sizes[master] = (float(width), float(height))
    missing = set(names) - set(sizes)
    if missing:
        sys.exit(f"no size in the LEF files for {sorted(missing)}")
    return sizes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the macros' sizes")
    parser.add_argument("--outline", nargs="*", default=[], help="masters drawn as outlines")
    parser.add_argument("--blocked", nargs="*", default=[], help="masters drawn grey, since they block every routing layer")
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    cells = read_cells(args.csv)
    sizes = read_sizes(args.lef, args.outline + args.blocked)
    die, boxes = read_macros(args.def_path, sizes)
    scale = 1.0 / args.um_per_pixel
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(width * height * 3)

    def paint(x0, y0, x1, y1, rgb):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = (height - 1 - row) * width
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[(line + column) * 3:(line + column) * 3 + 3] = bytes(rgb)

    for x0, y0, x1, y1, value in cells:
        paint(x0, y0, x1, y1, colour(value))

    # blocked macros grey, every macro outlined in white, two pixels wide
    line = 2 * args.um_per_pixel
    for master, x, y in boxes:
        w, h = sizes[master]
        if master in args.blocked:
            paint(x, y, x + w, y + h, (110, 110, 110))
        for box in ((x, y, x + w, y + line), (x, y + h - line, x + w, y + h),
                    (x, y, x + line, y + h), (x + w - line, y, x + w, y + h)):
            paint(*box, (255, 255, 255))

    write_png(args.png, width, height, pixels)
    hot = sum(1 for cell in cells if cell[4] >= 100.0)
    print(f"{args.png}: {width} x {height} px, {len(cells)} cells, {hot} at 100% or more, {len(boxes)} macros outlined")


if __name__ == "__main__":
    main()
