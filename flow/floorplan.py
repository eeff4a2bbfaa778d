#!/usr/bin/env python3
"""Outline and bands of the chain partition, from its synthesized netlist."""

import argparse
import math
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 4.8
MARGIN_Y = 7.56

UTILIZATION = 0.53
ASPECT = 1.3
HALO = 10.0

# Flops count at the size of their scan twins, which replace them right after
# the floorplan.
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

# memories
MATRIX_MASTER = "RM_IHPSG13_1P_256x48_c2_bm_bist"
BANK_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# share of the free height between the macros, north to south
BANDS = {"north": 0.12, "mapper": 0.22, "middle": 0.20, "transform": 0.34, "south": 0.12}

# feedthrough pins on Metal5, two tracks apart, and the power straps around them
FEEDTHROUGH_BITS = 104
FEEDTHROUGH_PITCH = 0.96
STRAP_CLEARANCE = 5.0

# Each Metal5 strap lies between two Metal1 rails, so that it blocks no rail's
# via stack up to TopMetal1.
STRAP_WIDTH = 1.0
STRAP_SPACING = ROW_HEIGHT - STRAP_WIDTH
STRAP_PITCH = 40 * ROW_HEIGHT


def snap(value, grid):
    return round(value / grid) * grid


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
    return sizes


def read_instances(netlist, masters):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    found = []
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) in masters:
                found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--make", required=True, help="make include to write")
    parser.add_argument("--tcl", required=True, help="Tcl file to write")
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a fixed core outline in um, in place of the one sized from the netlist")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist, sizes)
    if not instances:
        sys.exit(f"floorplan: no cells of the LEF files found in {args.netlist}")

    macros = [(master, name) for master, name in instances if master in (MATRIX_MASTER, BANK_MASTER)]
    cells = [SCAN_TWINS.get(m, m) for m, _ in instances if m not in (MATRIX_MASTER, BANK_MASTER)]
    cell_area = sum(sizes[m][0] * sizes[m][1] for m in cells)
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in macros)
    counts = {master: sum(1 for m, _ in macros if m == master) for master in (MATRIX_MASTER, BANK_MASTER)}
    if counts != {MATRIX_MASTER: 2, BANK_MASTER: 2}:
        sys.exit(f"floorplan: expected two matrix and two bank macros, found {counts}")

    # core outline
    core_area = (cell_area + macro_area) / UTILIZATION
    width = snap(math.sqrt(core_area / ASPECT), SITE_WIDTH)
    height = snap(width * ASPECT, ROW_HEIGHT)
    if args.core:
        width = snap(args.core[0], SITE_WIDTH)
        height = snap(args.core[1], ROW_HEIGHT)
    utilization = (cell_area + macro_area) / (width * height)
    widest = max(sizes[m][0] for m, _ in macros) + 2 * HALO
    if width < widest:
        sys.exit(f"floorplan: core width {width:.2f} um leaves no halo beside a {widest - 2 * HALO:.2f} um macro")

    # bands, north to south: the macro rows and the cell bands between them
    matrix_height = sizes[MATRIX_MASTER][1]
    bank_height = sizes[BANK_MASTER][1]
    free = height - 2 * matrix_height - 2 * bank_height
    band = {name: share * free for name, share in BANDS.items()}
    top = MARGIN_Y + height
    rows = {}
    y = top - band["north"]
    rows["matrix_upper"] = y - matrix_height
    y = rows["matrix_upper"] - band["mapper"]
    rows["matrix_lower"] = y - matrix_height
    y = rows["matrix_lower"] - band["middle"]
    rows["bank_upper"] = y - bank_height
    y = rows["bank_upper"] - band["transform"]
    rows["bank_lower"] = y - bank_height
    rows = {name: snap(value, ROW_HEIGHT) for name, value in rows.items()}
    middle_bottom = rows["bank_upper"] + bank_height
    middle_top = rows["matrix_lower"]

    # feedthrough band in the middle of its cell band, between two strap pairs
    feedthrough_height = (FEEDTHROUGH_BITS - 1) * FEEDTHROUGH_PITCH
    feedthrough_bottom = snap((middle_bottom + middle_top - feedthrough_height) / 2, FEEDTHROUGH_PITCH)
    feedthrough_centre = feedthrough_bottom + feedthrough_height / 2
    gap = STRAP_PITCH - 2 * STRAP_WIDTH - STRAP_SPACING
    if feedthrough_height + 2 * STRAP_CLEARANCE > gap:
        sys.exit("floorplan: the feedthrough band does not fit between two Metal5 strap pairs")
    pair = 2 * STRAP_WIDTH + STRAP_SPACING
    strap_offset = (feedthrough_centre - MARGIN_Y - (STRAP_PITCH + pair) / 2) % STRAP_PITCH
    strap_offset = math.floor(strap_offset / ROW_HEIGHT) * ROW_HEIGHT + STRAP_SPACING / 2

    die = (0.0, 0.0, width + 2 * MARGIN_X, height + 2 * MARGIN_Y)
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + width, MARGIN_Y + height)
    text = lambda box: " ".join(f"{v:.2f}" for v in box)

    with open(args.make, "w") as out:
        out.write("# Generated by flow/floorplan.py from the synthesized netlist\n")
        out.write(f"export DIE_AREA = {text(die)}\n")
        out.write(f"export CORE_AREA = {text(core)}\n")

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/floorplan.py from the synthesized netlist\n")
        settings = {
            "cell_area": f"{cell_area:.1f}",
            "macro_area": f"{macro_area:.1f}",
            "utilization": f"{utilization:.3f}",
            "die": "{" + text(die) + "}",
            "core": "{" + text(core) + "}",
            "halo": f"{HALO}",
            "matrix_master": MATRIX_MASTER,
            "bank_master": BANK_MASTER,
            "matrix_upper_y": f"{rows['matrix_upper']:.2f}",
            "matrix_lower_y": f"{rows['matrix_lower']:.2f}",
            "bank_upper_y": f"{rows['bank_upper']:.2f}",
            "bank_lower_y": f"{rows['bank_lower']:.2f}",
            "feedthrough_bottom": f"{feedthrough_bottom:.2f}",
            "feedthrough_pitch": f"{FEEDTHROUGH_PITCH}",
            "strap_width": f"{STRAP_WIDTH:.2f}",
            "strap_spacing": f"{STRAP_SPACING:.2f}",
            "strap_pitch": f"{STRAP_PITCH:.2f}",
            "strap_offset": f"{strap_offset:.2f}",
        }
        for key, value in settings.items():
            out.write(f"set floorplan({key}) {value}\n")

    print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {width:.2f} x {height:.2f} um at {utilization:.1%}")


if __name__ == "__main__":
    main()
