#!/usr/bin/env python3
"""Slack at the partition pins with the partitions' timing views against the flat run."""

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import GROUPS, Failure, read_session

CHECKS = [("slow", "max", "setup"), ("fast", "min", "hold")]
OPTIMISM_NS = 0.020


def times(session, instances, side):
    """{(instance, pin): (direction, arrival, required)} at the partition pins, for one side."""
    found = {}
    for pin in session["pins"]:
        if pin["instance"] in instances:
            found[(pin["instance"], pin["pin"])] = (pin["direction"], pin[f"arrival_{side}"], pin[f"required_{side}"])
    return found


def slack(side, arrival, required):
    if arrival is None or required is None:
        return None
    return required - arrival if side == "max" else arrival - required


def split(side, direction, flat, views):
    """Gain of the views (views less flat) inside the partition and outside, beyond the pin."""
    sign = 1 if side == "max" else -1
    required = sign * (views[2] - flat[2])
    arrival = -sign * (views[1] - flat[1])
    return (required, arrival) if direction == "input" else (arrival, required)


def in_group(name, group):
    return re.fullmatch(group.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name)) is not None


def compare(flat, views, group, direction, side):
    """Worst flat and view slacks, the most optimistic pin and the pins timed on one side only."""
    pins = [key for key, (kind, _, _) in flat.items() if kind == direction and in_group(key[1], group)]
    if not pins:
        raise Failure(f"no pin of group {group} in the flat run")
    missing = [key for key in pins if key not in views]
    if missing:
        raise Failure(f"{len(missing)} pins of group {group} missing from the views' session, the first {'/'.join(missing[0])}")
    result = {"pins": len(pins), "flat": None, "view": None, "optimism": None, "flat_only": [], "view_only": []}
    for key in pins:
        flat_slack, view_slack = slack(side, *flat[key][1:]), slack(side, *views[key][1:])
        name = "/".join(key)
        if flat_slack is not None and (result["flat"] is None or flat_slack < result["flat"][0]):
            result["flat"] = (flat_slack, name)
        if view_slack is not None and (result["view"] is None or view_slack < result["view"][0]):
            result["view"] = (view_slack, name)
        if flat_slack is None and view_slack is None:
            continue
        if view_slack is None:
            result["flat_only"].append(name)
        elif flat_slack is None:
            result["view_only"].append(name)
        elif result["optimism"] is None or view_slack - flat_slack > result["optimism"][0]:
            inside, outside = split(side, direction, flat[key], views[key])
            result["optimism"] = (view_slack - flat_slack, name, flat_slack, view_slack, inside, outside)
    return result


def cell(figure):
    return "-" if figure is None else f"{figure[0]:.3f} {figure[1]}"


def table(header, rows):
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip() for cells in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--views", default="build/ho_timing/abstract")
    parser.add_argument("--layout", default="build/smap/orfs/results/ihp-sg13g2/smap/base/6_final.odb")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", default="build/ho_timing/abstract_compare.rst")
    args = parser.parse_args()
    flat_dir, views_dir, out = Path(args.flat), Path(args.views), Path(args.out)
    out.unlink(missing_ok=True)

    rows, misses = [], []
    try:
        inputs_path = flat_dir / "inputs.json"
        if not inputs_path.is_file():
            raise Failure(f"{inputs_path}: missing, so the flat run did not start")
        inputs = json.loads(inputs_path.read_text())
        instances = inputs["instances"]
        sessions = {}
        for mode in args.modes:
            for corner, side, _ in CHECKS:
                key = f"{mode}/{corner}"
                try:
                    sessions[key] = (times(read_session(flat_dir / mode / corner / "data.tsv"), instances, side),
                                     times(read_session(views_dir / f"{mode}.{corner}.tsv"), instances, side))
                except Failure as failure:
                    raise Failure(f"{key}: {failure}")
        for group, direction in GROUPS:
            for mode in args.modes:
                for corner, side, check in CHECKS:
                    key = f"{mode}/{corner}"
                    try:
                        result = compare(*sessions[key], group, direction, side)
                    except Failure as failure:
                        raise Failure(f"{key}: {failure}")
                    optimism = result["optimism"]
                    untimed = ""
                    if result["flat_only"]:
                        untimed = f"{len(result['flat_only'])} timed flat only"
                        misses.append((group, key, "untimed", f"{len(result['flat_only'])} pins timed flat but not "
                                       f"on the views, the first {result['flat_only'][0]}"))
                    if result["view_only"]:
                        untimed += f"{', ' if untimed else ''}{len(result['view_only'])} on the views only"
                    if optimism and optimism[0] > OPTIMISM_NS:
                        misses.append((group, key, f"{optimism[0]:+.3f}", f"at {optimism[1]}, flat {optimism[2]:.3f}, "
                                       f"views {optimism[3]:.3f}, inside {optimism[4]:+.3f}, outside {optimism[5]:+.3f}"))
                    most = ["-", "-", "-"] if optimism is None else [
                        f"{optimism[0]:+.3f} {optimism[1]}", f"{optimism[4]:+.3f}", f"{optimism[5]:+.3f}"]
                    rows.append([f"``{group}``", mode, f"{check} {corner}", cell(result["flat"]), cell(result["view"]),
                                 *most, str(result["pins"]), untimed or "-"])
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1

    paragraphs = [
        "Here the top's own timing, on the partitions' Liberty views, is held against the flat run, in which "
        "the four ``smap_chain`` instances are netlists with their own parasitics. Both read the top's SDC of "
        f"the mode and time the same top layout, as {inputs['top_netlist']} in the flat run and as "
        f"{args.layout} with the partitions' views.",
        "Each partition pin is compared with itself. Its slack is the worst of the paths through it: for an "
        "input, the paths that end inside the partition (on the views, the pin's own setup or hold check); "
        "for an output, the paths that start inside the partition and leave through the pin (on the views, "
        "from the clock pin's arc to the output). Setup is compared at the slow corner and hold at the fast "
        "one. The table gives for each port group the worst flat slack and the worst slack on the views, "
        "each with its pin, and the pin where the views gain most over the flat run (views less flat, in ns). "
        f"A gain over {OPTIMISM_NS * 1000:.0f} ps, or a pin that the flat run times and the views do not, is "
        "a miss: the views would let the top pass a path that fails flat.",
        "The gain is split at the pin. Inside is the partition's own share, the required time at an input "
        "or the arrival at an output, which is what the view models. Outside is the rest: the arrival at an "
        "input, which on the feedthrough and scan pins comes from the neighbour's view, and the required "
        "time at an output. Note that the top's port delays count from the mean clock arrival over all "
        "registers in the flat run but over the top's own registers on the views, so the outside share of "
        "the paths to a top port (smp_*, and scan_out of the last instance in shift) also holds that "
        "difference of reference, which is no error of the views.",
    ]
    lines = [f".. Generated by scripts/abstract_compare.py (make abstract-compare) from {flat_dir} and {views_dir}, "
             "do not edit.", "", "Accuracy of the partition's timing views", "=" * 40, ""]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 100, break_on_hyphens=False) + [""]
    header = ["group", "mode", "check", "flat worst", "views worst", "views less flat, most", "inside", "outside",
              "pins", "timed on one side"]
    lines += table(header, rows)
    lines += ["", "Misses", "------", ""]
    lines += [f"* ``{group}``, {key}: {figure} ({text})" for group, key, figure, text in misses] if misses else ["None."]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"{out}: {len(rows)} rows, {len(misses)} misses")
    for group, key, figure, _ in misses:
        print(f"MISS {group} {key} {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
