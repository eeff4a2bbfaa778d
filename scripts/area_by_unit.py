#!/usr/bin/env python3
"""Cell count and cell area by unit, from netlists synthesized with their modules grouped."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import BANK_MASTER, MATRIX_MASTER, SCAN_TWINS, read_instances, read_lef_sizes

# Units of each level, as the start of a cell's path, finer ones first. A
# cell with no path, or in one of the level's own clock gates, is the level's
# own logic.
UNITS = {
    "smap_chain": [
        r"u_xform\.g_lane\[\d+\]", r"u_xform", r"u_mapper", r"u_matrix\.u_copy\d+", r"u_matrix",
        r"g_bank\[\d+\]", r"u_readout", r"u_bist",
    ],
    "smap": [
        r"u_core_sync", r"u_core_reset", r"u_chain_reset\d+", r"u_apb_sync", r"u_apb", r"u_regs",
        r"u_point_port", r"u_sequencer", r"u_broadcast\.u_rotator", r"u_broadcast", r"u_matrix_port",
        r"u_branch\d+", r"u_bank\d+", r"u_bist",
    ],
}
OWN_GATE = r"u_gate_\w+\."

# memory self-test: the wrapper around each macro, and the sequencer
WRAPPERS = {MATRIX_MASTER: "smap_sram_1p", BANK_MASTER: "smap_sram_2p"}
SEQUENCER = ("u_bist", "smap_bist")

# parts of a wrapper, by the name of the cell below the wrapper, which may
# lie in a generate block of it
REGISTER_END = r"(\[\d+\])?(\$|$)"
PARTS = [
    ("stage", rf"(g_\w+\.)?((bist_(en|men)_[ab]_q|bist_(write|address|even|odd)_q){REGISTER_END}|u_gate_stage\.)"),
    ("compare", rf"(g_\w+\.)?(read_[ab]_d[12]|expected_(even|odd)_d[12]|bist_fail){REGISTER_END}"),
    ("capture", rf"(g_\w+\.)?(capture_[ab]_q{REGISTER_END}|u_gate_capture_[ab]\.)"),
    ("other logic", r"_\d+_$"),
]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "primitive"}


class Failure(Exception):
    pass


def read_blocks(paths):
    blocks = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    if words[1] == "BLOCK":
                        blocks.add(name)
                    name = None
    return blocks


def unknown_masters(netlist, sizes):
    unknown = {}
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS and match.group(1) not in sizes:
                unknown.setdefault(match.group(1), match.group(2).lstrip("\\"))
    return unknown


def read_netlist(netlist, sizes, blocks):
    """Cells and macros of a netlist. Every cell that is no macro or partition
    counts at its size, a flop at that of its scan twin, as in flow/floorplan.py."""
    instances = read_instances(netlist, sizes)
    if not instances:
        raise Failure(f"{netlist}: no cells of the LEF files")
    unknown = unknown_masters(netlist, sizes)
    if unknown:
        listed = ", ".join(f"{master} ({name})" for master, name in sorted(unknown.items()))
        raise Failure(f"{netlist}: cells of no LEF file: {listed}")
    cells = []
    macros = []
    for master, name in instances:
        if master in blocks:
            macros.append((master, name))
        else:
            width, height = sizes[SCAN_TWINS.get(master, master)]
            cells.append((name, width * height))
    return cells, macros


def unit_of(name, units, own):
    for unit in units:
        match = re.match(rf"({unit})\.", name)
        if match:
            return match.group(1)
    if "." not in name or re.match(OWN_GATE, name):
        return own
    return None


def part_of(local):
    for part, pattern in PARTS:
        if re.match(pattern, local):
            return part
    return None


def table(header, rows, text_columns=1):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(
        str(value).ljust(width) if i < text_columns else str(value).rjust(width)
        for i, (value, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def area(value):
    return f"{value:,.1f}"


def share(value, total):
    return f"{100 * value / total:.1f}%"


def report_level(level, grouped, default, sizes, blocks):
    cells, macros = read_netlist(grouped, sizes, blocks)
    default_cells, _ = read_netlist(default, sizes, blocks)

    # A netlist written without module paths would put every made-up cell
    # into the level's own logic, so it is refused.
    if not any(re.search(r"\._\d+_$", name) for name, _ in cells):
        raise Failure(f"{grouped}: no made-up cell name starts with a module path, so this is no grouped run")

    # cells by unit
    by_unit = {}
    lost = []
    for name, cell_area in cells:
        unit = unit_of(name, UNITS[level], f"{level} own logic")
        if unit is None:
            lost.append(name)
            continue
        count, total = by_unit.get(unit, (0, 0.0))
        by_unit[unit] = (count + 1, total + cell_area)
    if lost:
        raise Failure(f"{grouped}: cells in no unit: {', '.join(lost[:5])} ({len(lost)} in all)")
    level_cells = len(cells)
    level_area = sum(cell_area for _, cell_area in cells)

    order = lambda item: (item[0].endswith("own logic"),
                          [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", item[0])])
    rows = [(unit, f"{count:,}", area(total), share(total, level_area))
            for unit, (count, total) in sorted(by_unit.items(), key=order)]
    rows.append(("total", f"{level_cells:,}", area(level_area), "100.0%"))

    out = [level, "=" * len(level), ""]
    out.append(f"Grouped run ``{grouped}``, every flop counted at the size of its scan twin.")
    out.append("")
    out.append(table(("unit", "cells", "cell area (um2)", "share"), rows))
    out.append("")

    masters = {}
    for master, _ in macros:
        masters[master] = masters.get(master, 0) + 1
    listed = ", ".join(f"{count} x {master} ({area(count * sizes[master][0] * sizes[master][1])} um2)"
                       for master, count in sorted(masters.items()))
    out.append(f"Outside the cell area: {listed}.")
    out.append("")

    # grouped run against the layout's netlist
    default_area = sum(cell_area for _, cell_area in default_cells)
    difference = level_area - default_area
    rows = [
        ("grouped run", f"{level_cells:,}", area(level_area)),
        ("default run", f"{len(default_cells):,}", area(default_area)),
        ("difference", f"{level_cells - len(default_cells):+,}",
         f"{difference:+,.1f} ({100 * difference / default_area:+.2f}%)"),
    ]
    out.append(f"The default run ``{default}`` is the netlist that the layout starts from.")
    out.append("")
    out.append(table(("netlist", "cells", "cell area (um2)"), rows))
    out.append("")

    # memory self-test by wrapper
    wrappers = sorted((name.rsplit(".", 1)[0], WRAPPERS[master]) for master, name in macros if master in WRAPPERS)
    rows = []
    test_cells = 0
    test_area = 0.0
    for wrapper, module in wrappers:
        parts = {part: 0.0 for part, _ in PARTS}
        count = 0
        for name, cell_area in cells:
            if not name.startswith(wrapper + "."):
                continue
            local = name[len(wrapper) + 1:]
            part = part_of(local)
            if part is None:
                raise Failure(f"{grouped}: cell {name} of wrapper {wrapper} fits no part of it")
            parts[part] += cell_area
            count += 1
        total = sum(parts.values())
        rows.append((wrapper, module, *(area(parts[part]) for part, _ in PARTS), f"{count:,}", area(total),
                     share(total, level_area)))
        test_cells += count
        test_area += total
    sequencer, module = SEQUENCER
    count, total = by_unit.get(sequencer, (0, 0.0))
    if count == 0:
        raise Failure(f"{grouped}: no cells of the sequencer {sequencer}")
    rows.append((sequencer, module, *("" for _ in PARTS), f"{count:,}", area(total), share(total, level_area)))
    test_cells += count
    test_area += total
    rows.append(("self-test in all", "", *("" for _ in PARTS), f"{test_cells:,}", area(test_area),
                 share(test_area, level_area)))
    out.append("Memory self-test by wrapper. Other logic is the wrapper's cells without a register name: the")
    out.append("compare tree, the gating of the macro's BIST pins and the read enables of its functional ports.")
    out.append("")
    header = ("wrapper", "module", *(f"{part} (um2)" for part, _ in PARTS), "cells", "cell area (um2)", "share")
    out.append(table(header, rows, text_columns=2))
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells, memories and partitions")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("TOP", "GROUPED", "DEFAULT"),
                        help="level, its grouped netlist and the netlist that its layout starts from")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        blocks = read_blocks(args.lef)
    except OSError as failure:
        print(f"FAIL  LEF: {failure}")
        return 1
    texts = []
    for level, grouped, default in args.level:
        try:
            if level not in UNITS:
                raise Failure("no units known for this level")
            texts.append(report_level(level, grouped, default, sizes, blocks))
        except (Failure, OSError) as failure:
            print(f"FAIL  {level}: {failure}")
            return 1
    print(".. Generated by scripts/area_by_unit.py (make area-table); not edited by hand.\n")
    print("\n".join(texts), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
