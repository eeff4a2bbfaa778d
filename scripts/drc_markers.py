#!/usr/bin/env python3
"""DRC markers of a sign-off run by rule: inside the kit's SRAM cells, inside a partition, and the rest."""

import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

NUMBER = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    if not sizes:
        fail("no macro size in " + " ".join(paths))
    return sizes


def read_components(path):
    """Instances of a DEF as (name, master, x, y, orientation) in microns."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if not units or start < 0 or end < 0:
        fail(f"{path}: no units or component section")
    scale = float(units.group(1))
    found = []
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for match in pattern.finditer(text[start:end]):
        name, master, x, y, orient = match.groups()
        found.append((name, master, int(x) / scale, int(y) / scale, orient))
    return found


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def cell_boxes(top_def, partition_def, partition_master, sizes):
    """Boxes of the kit's SRAM cells in the top, those nested in partitions
    too, and of the partitions."""
    boxes = []
    partitions = []
    partition_size = None
    nested = []
    if partition_def:
        with open(partition_def) as handle:
            die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", handle.read())
        units = 1000.0
        partition_size = (int(die.group(3)) / units, int(die.group(4)) / units)
        for name, master, x, y, orient in read_components(partition_def):
            if master in sizes:
                nested.append((name, placed_box(x, y, orient, *sizes[master])))
    for name, master, x, y, orient in read_components(top_def):
        if master in sizes:
            boxes.append((name, placed_box(x, y, orient, *sizes[master])))
        elif master == partition_master:
            if orient != "N":
                fail(f"{name}: partition orientation {orient} is not handled")
            partitions.append((name, (x, y, x + partition_size[0], y + partition_size[1])))
            for inner, (x0, y0, x1, y1) in nested:
                boxes.append((f"{name}/{inner}", (x + x0, y + y0, x + x1, y + y1)))
    return boxes, partitions


def marker_box(value):
    numbers = [float(n) for n in re.findall(NUMBER, value.split(":", 1)[1])]
    if len(numbers) < 4 or len(numbers) % 2:
        return None
    xs = numbers[0::2]
    ys = numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="folder with the run's .lyrdb files")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def")
    parser.add_argument("--partition-master", default="smap_chain")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the SRAM cells")
    parser.add_argument("--places", type=int, default=20, help="places listed for markers outside the SRAM cells")
    args = parser.parse_args()

    databases = sorted(glob.glob(os.path.join(args.drc, "*.lyrdb")))
    if not databases:
        fail(f"no .lyrdb file in {args.drc}")
    markers = []
    for path in databases:
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            fail(f"{path}: {error}")
        items = root.find("items")
        if items is None:
            fail(f"{path}: no item list")
        for item in items.findall("item"):
            rule = (item.findtext("category") or "").strip("'")
            values = [value.text or "" for value in item.iter("value")]
            shapes = [marker_box(value) for value in values if ":" in value]
            if not rule or not shapes or None in shapes:
                fail(f"{path}: a marker without rule or shape ({rule})")
            box = (min(s[0] for s in shapes), min(s[1] for s in shapes),
                   max(s[2] for s in shapes), max(s[3] for s in shapes))
            markers.append((rule, box, os.path.basename(path)))

    sizes = read_lef_sizes(args.lef)
    boxes, partitions = cell_boxes(args.top_def, args.partition_def, args.partition_master, sizes)
    counts = {}
    places = []
    for rule, box, source in markers:
        sram = next((name for name, outer in boxes if inside(box, outer)), None)
        partition = next((name for name, outer in partitions if inside(box, outer)), None)
        total, in_sram, in_partition = counts.get(rule, (0, 0, 0))
        counts[rule] = (total + 1, in_sram + (sram is not None),
                        in_partition + (sram is None and partition is not None))
        if sram is None:
            places.append((rule, box, partition or "top", source))

    print(f"{len(databases)} marker files, {len(boxes)} SRAM cells, {len(partitions)} partitions, "
          f"{sum(c[0] for c in counts.values())} markers")
    print(f"{'rule':<24} {'markers':>8} {'in SRAM':>8} {'in partition':>12} {'top':>6}")
    for rule in sorted(counts):
        total, in_sram, in_partition = counts[rule]
        print(f"{rule:<24} {total:>8} {in_sram:>8} {in_partition:>12} {total - in_sram - in_partition:>6}")
    for rule, box, owner, source in places[:args.places]:
        print(f"place  {rule:<16} ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})  {owner}  {source}")
    if len(places) > args.places:
        print(f"place  {len(places) - args.places} more")

if __name__ == "__main__":
    main()
