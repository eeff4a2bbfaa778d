#!/usr/bin/env python3
"""Margins of the partition's port groups in the flat run against budget versions 2 and 3."""

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import GROUPS, Failure, budget_for, clock_figures, group_figures, parse_budgets, read_session, uncertainty

# mode, corner and side of each row
CHECKS = [("func", "slow", "max"), ("func", "fast", "min"), ("shift", "slow", "max"), ("shift", "fast", "min")]
SIDE_NAMES = {"max": "setup", "min": "hold"}

# Version 2 kept the scan budgets in the mode SDCs of its time, not in its own
# file. Version 3, for the 6.25 ns clock, is the one in force; version 2 was
# that of the 7.27 ns clock and is shown beside it. The self-test ports came
# with release 2.1, and only version 3 budgets them.
OUTSIDE_VERSION_2 = {"scan_in", "scan_out", "bist_start", "bist_done", "bist_fail"}
IN_FORCE = "3"

# SDC lines that a budget file may hold besides the budgets, and the forms of those
OTHER_COMMANDS = {"create_clock", "set_clock_uncertainty", "set_case_analysis", "source"}
BUDGET_LINES = [
    r"set\s+\w+\s+\[at_mean_arrival\s+clk\]",
    r"set\s+\w+\s+\[get_ports\s+\{?[^}\]]+\}?\]",
    r"set_(input|output)_delay\s+\{\*\}\$\w+\s+-(max|min)\s+-?\d+(\.\d+)?\s+(\[get_ports\s+\{?[^}\]]+\}?\]|\$\w+)",
]


def unparsed_lines(path):
    found = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text or text.split()[0] in OTHER_COMMANDS:
            continue
        if not any(re.fullmatch(form, text) for form in BUDGET_LINES):
            found.append(f"{path}:{number}: unparsed budget line: {line.strip()}")
    return found


def read_budgets(version, files, failures):
    """{(pattern, direction, side): ns}, or None where a file is missing or has unparsed lines."""
    problems = []
    for path in files:
        if not Path(path).is_file():
            problems.append(f"version {version}: missing budget file {path}")
        else:
            problems += unparsed_lines(path)
    failures += problems
    return None if problems else parse_budgets(files)


def measure(flat, mode, corner, instances, partition_sdc):
    session = read_session(flat / mode / corner / "data.tsv")
    margins = uncertainty(partition_sdc.replace("MODE", mode))
    groups = group_figures(session, instances, clock_figures(session, instances), {}, margins)
    counts = {}
    for group, direction in GROUPS:
        counts[group] = sum(1 for pin in session["pins"] if pin["instance"] in instances and pin["direction"] == direction
                            and re.fullmatch(group.replace("*", ".*"), re.sub(r"\[\d+\]$", "", pin["pin"])))
    return groups, counts, margins


def row(group, direction, mode, side, entry, margins, budgets):
    """Cells of one table row: group, mode, check, pin, time, delay, then budget and margin per version."""
    cells = [f"``{group}``", mode, SIDE_NAMES[side]]
    if side == "max" and "delay_max" in entry:
        delay = entry["delay_max"]
        time = entry.get("arrival", entry.get("required"))
        cells += [f"{entry['instance']}/{entry['pin']}", f"{time:.3f}", f"{delay:.3f}"]
    elif side == "min" and "delay_min" in entry:
        delay = entry["delay_min"]
        time = delay if direction == "input" else margins["hold"] - delay
        cells += [f"{entry['instance_min']}/{entry['pin_min']}", f"{time:.3f}", f"{delay:.3f}"]
    else:
        return cells + ["not timed"] + ["-"] * 6, []
    misses = []
    for version, found in budgets.items():
        budget = budget_for(found, group, direction, side)
        if budget is None:
            cells += ["none", "-"]
            continue
        margin = budget - delay if side == "max" else delay - budget
        cells += [f"{budget:.2f}", f"{margin:+.3f}"]
        if margin < 0 and version == IN_FORCE:
            misses.append(f"``{group}`` in {mode}, {SIDE_NAMES[side]}: {margin:+.3f} ns against version {version} "
                          f"at {cells[3]}")
    return cells, misses


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--v2", nargs="+", default=["constraints/smap_chain.budgets_v2.sdc"])
    parser.add_argument("--v3", nargs="+", default=["constraints/smap_chain.budgets_v3.sdc",
                                                    "constraints/smap_chain.MODE.sdc"])
    parser.add_argument("--partition-sdc", default="constraints/smap_chain.MODE.sdc")
    parser.add_argument("--out", default="build/flat/margin_report.rst")
    args = parser.parse_args()
    flat, out = Path(args.flat), Path(args.out)
    out.unlink(missing_ok=True)
    failures = []

    # run and budgets
    inputs_path = flat / "inputs.json"
    if not inputs_path.is_file():
        print(f"FAIL  {inputs_path}: missing, so the flat run did not start")
        return 1
    inputs = json.loads(inputs_path.read_text())
    instances = inputs["instances"]
    budgets = {}
    for mode in sorted({mode for mode, _, _ in CHECKS}):
        budgets[mode] = {"2": read_budgets("2", [path.replace("MODE", mode) for path in args.v2], failures),
                         "3": read_budgets("3", [path.replace("MODE", mode) for path in args.v3], failures)}
        for version, found in budgets[mode].items():
            if found is None:
                continue
            for group, direction in GROUPS:
                if version == "2" and group in OUTSIDE_VERSION_2:
                    continue
                for side in ("max", "min"):
                    if budget_for(found, group, direction, side) is None:
                        failures.append(f"version {version}, {mode}: no -{side} budget for {group}")

    # measured groups
    rows, misses = [], []
    for mode, corner, side in CHECKS:
        try:
            groups, counts, margins = measure(flat, mode, corner, instances, args.partition_sdc)
        except Failure as failure:
            failures.append(f"{mode}/{corner}: {failure}")
            continue
        for group, direction in GROUPS:
            if not counts[group]:
                failures.append(f"{mode}/{corner}: no pin of group {group} in {flat / mode / corner / 'data.tsv'}")
                continue
            if any(found is None for found in budgets[mode].values()):
                continue
            cells, found = row(group, direction, mode, side, groups[group], margins, budgets[mode])
            rows.append((GROUPS.index((group, direction)), cells))
            misses += found
    if failures:
        print("\n".join(f"FAIL  {text}" for text in dict.fromkeys(failures)))
        return 1

    # report
    header = ["group", "mode", "check", "worst pin", "time", "delay", "v2", "v2 margin", "v3", "v3 margin"]
    paragraphs = [
        f"These are the margins of the four ``smap_chain`` instances' port groups in the flat run "
        f"({inputs['top_netlist']} with {inputs['partition_netlist']}), against the budgets of version 3 "
        f"({', '.join(args.v3)}, MODE being func or shift), which are in force for the 6.25 ns clock, and "
        f"beside them those of version 2 ({', '.join(args.v2)}), which served the 7.27 ns clock. "
        "Setup is taken at the slow corner and hold at the fast one, and each row gives the worst of the "
        "four instances.",
        "Times count from the mean clock arrival at the instance's port registers, as the budgets do. For an "
        "input the time is the arrival at the partition pin. For an output it is the required time there, and "
        "the delay is the outside's share that it leaves, as an output delay states it: the period less the "
        "setup uncertainty less the required time, or the hold uncertainty less the required time. A margin "
        "is the budget less the delay for setup, and the delay less the budget for hold. All figures are in ns.",
        "Version 2 holds no scan budgets in its file (``none``), because the mode SDCs of that version gave them, "
        "and no self-test budgets, since the self-test came with release 2.1. "
        "Only a margin below 0 against version 3 counts as a miss, and a miss fails the report.",
    ]
    lines = [f".. Generated by scripts/margin_report.py (make margin-report) from {flat}, do not edit.", "",
             "Partition port margins", "======================", ""]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 100, break_on_hyphens=False) + [""]
    lines += table(header, [cells for _, cells in sorted(rows, key=lambda item: item[0])])
    lines += ["", "Misses", "------", ""]
    lines += [f"* {text}" for text in misses] if misses else ["None."]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"{out}: {len(rows)} rows, {len(misses)} misses")
    for text in misses:
        print(f"FAIL  miss: {text}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
