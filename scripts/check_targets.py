#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure, one PASS or FAIL line each."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

UTILIZATION = (0.53, 0.002)
PARTITION_ASPECT = (1.3, 0.1)
TOP_ASPECT = (2.5, 0.1)
CHANNEL_UM = 20.0
CLOCK_OFFSET_NS = 0.3
IR_DROP_PCT = 3.0
LATENCY_CYCLES = 1000

PARTITION_SIDES = [
    (["bc_*", "mw_*", "cfg_*", "bist_*", "clk", "rst_n", "scan_*", "test_mode"], "north"),
    (["smp_*"], "south"),
    (["ft_in*"], "west"),
    (["ft_out*"], "east"),
]
TOP_SIDES = [
    (["smp*"], "south"),
    (["rxf_in*"], "west"),
    (["rxf_out*"], "east"),
    (["*"], "north"),
]


class Checks:
    def __init__(self):
        self.items = []

    def add(self, name, passed, text):
        self.items.append({"name": name, "status": "PASS" if passed else "FAIL", "text": text})
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")

    def missing(self, name, reason):
        self.add(name, False, f"not measured, {reason}")


# layout

def read_def(path):
    """Die size in um, the placed components and the pins with their locations."""
    die, units, components, pins = None, 1000.0, {}, {}
    supplies = set()
    section, pin = None, None
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                die = ((numbers[0] / units, numbers[1] / units), (numbers[2] / units, numbers[3] / units))
            elif re.match(r"(COMPONENTS|PINS) \d+", text):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    components[match.group(1)] = (match.group(2), float(match.group(3)) / units,
                                                  float(match.group(4)) / units, match.group(5))
            elif section == "PINS":
                match = re.match(r"- (\S+) ", text)
                if match:
                    pin = match.group(1)
                if re.search(r"\+ USE (POWER|GROUND)", text) and pin:
                    supplies.add(pin)
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
                if match and pin:
                    pins[pin] = (float(match.group(1)) / units, float(match.group(2)) / units)
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    # Supply pins are straps across the whole die, with no edge of their own.
    for pin in supplies:
        pins.pop(pin, None)
    return die, components, pins


def side(die, point):
    (left, bottom), (right, top) = die
    gaps = {"west": point[0] - left, "east": right - point[0], "south": point[1] - bottom, "north": top - point[1]}
    return min(gaps, key=gaps.get)


def check_sides(checks, name, die, pins, rules):
    wrong = []
    for pin, point in sorted(pins.items()):
        base = re.sub(r"\[\d+\]$", "", pin)
        for patterns, wanted in rules:
            if any(fnmatch.fnmatch(base, pattern) for pattern in patterns):
                found = side(die, point)
                if found != wanted:
                    wrong.append(f"{pin} {found} (not {wanted})")
                break
    checks.add(name, not wrong and bool(pins),
               f"{len(pins) - len(wrong)} of {len(pins)} pins on their side" + (f", first: {wrong[0]}" if wrong else ""))


def check_feedthrough(checks, pins):
    heights = {}
    for pin, (x, y) in pins.items():
        match = re.fullmatch(r"ft_(in|out)\[(\d+)\]", pin)
        if match:
            heights.setdefault(int(match.group(2)), {})[match.group(1)] = y
    uneven = [bit for bit, pair in sorted(heights.items()) if len(pair) != 2 or abs(pair["in"] - pair["out"]) > 1e-3]
    checks.add("partition feedthrough heights", bool(heights) and not uneven,
               f"{len(heights) - len(uneven)} of {len(heights)} bits at equal heights on west and east"
               + (f", first uneven: ft_in[{uneven[0]}]" if uneven else ""))


def aspect(die):
    (left, bottom), (right, top) = die
    return (right - left), (top - bottom)


def check_layout(checks, args):
    floorplan = Path(args.floorplan)
    if floorplan.is_file():
        values = dict(re.findall(r"set floorplan\((\w+)\) \{?([^}\n]+)\}?", floorplan.read_text()))
        core = [float(value) for value in values["core"].split()]
        area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = (float(values["cell_area"]) + float(values["macro_area"])) / area
        target, tolerance = UTILIZATION
        checks.add("partition utilization at the floorplan", abs(utilization - target) <= tolerance,
                   f"{100 * utilization:.2f}% of the core (target {100 * target:.0f}% +- {100 * tolerance:.1f})")
    else:
        checks.missing("partition utilization at the floorplan", f"{floorplan} not found")

    partition, top = Path(args.partition_def), Path(args.top_def)
    if partition.is_file():
        die, _, pins = read_def(partition)
        width, height = aspect(die)
        target, tolerance = PARTITION_ASPECT
        checks.add("partition aspect", abs(height / width - target) <= tolerance * target,
                   f"{width:.1f} x {height:.1f} um, 1:{height / width:.2f} tall (target 1:{target} +- {100 * tolerance:.0f}%)")
        check_sides(checks, "partition pin sides", die, pins, PARTITION_SIDES)
        check_feedthrough(checks, pins)
        partition_width = width
    else:
        for name in ("partition aspect", "partition pin sides", "partition feedthrough heights"):
            checks.missing(name, f"{partition} not found")
        partition_width = None

    if top.is_file():
        die, components, pins = read_def(top)
        width, height = aspect(die)
        target, tolerance = TOP_ASPECT
        checks.add("top aspect", abs(width / height - target) <= tolerance * target,
                   f"{width:.1f} x {height:.1f} um, {width / height:.2f}:1 (target {target}:1 +- {100 * tolerance:.0f}%)")
        chains = sorted((x, name) for name, (master, x, y, orient) in components.items() if master == args.partition)
        if len(chains) >= 2 and partition_width:
            gaps = [(right[0] - left[0] - partition_width, left[1], right[1]) for left, right in zip(chains, chains[1:])]
            widest = max(gaps)
            checks.add("channels between partitions", widest[0] <= CHANNEL_UM + 1e-6,
                       f"widest {widest[0]:.2f} um between {widest[1]} and {widest[2]} (at most {CHANNEL_UM:.0f})")
        else:
            checks.missing("channels between partitions", f"fewer than two {args.partition} instances or no partition DEF")
        check_sides(checks, "top pin sides", die, pins, TOP_SIDES)
    else:
        for name in ("top aspect", "channels between partitions", "top pin sides"):
            checks.missing(name, f"{top} not found")


# clock across the hierarchy, from the flat run

def check_clock(checks, args):
    path = Path(args.flat)
    if not path.is_file():
        for name in ("clock skew across the hierarchy", "clock insertion delay across the hierarchy"):
            checks.missing(name, f"{path} not found (run the flat timing first)")
        return
    sessions = json.loads(path.read_text())["sessions"]
    worst_offset, spread, insertion = None, None, {}
    for key, session in sessions.items():
        clock = session["clock"]
        top = clock["top"]["mean"]
        for scope, item in clock.items():
            if scope == "top":
                continue
            offset = max(abs(item["min"] - top), abs(item["max"] - top))
            if worst_offset is None or offset > worst_offset[0]:
                worst_offset = (offset, key, scope)
        means = [item["mean"] for item in clock.values()]
        if spread is None or max(means) - min(means) > spread[0]:
            spread = (max(means) - min(means), key)
        insertion[session["corner"]] = (min(means), max(means))
    checks.add("clock skew across the hierarchy", worst_offset[0] <= CLOCK_OFFSET_NS,
               f"partition registers at most {worst_offset[0]:.3f} ns from the mean of the top's registers "
               f"({worst_offset[2]}, {worst_offset[1]}; at most {CLOCK_OFFSET_NS:.3f})")
    text = ", ".join(f"{corner} {low:.3f} to {high:.3f} ns" for corner, (low, high) in insertion.items())
    checks.add("clock insertion delay across the hierarchy", spread[0] <= CLOCK_OFFSET_NS,
               f"mean insertion of the top and each partition {text}, spread {spread[0]:.3f} ns "
               f"({spread[1]}; at most {CLOCK_OFFSET_NS:.3f})")


# sign-off runs

def signoff_report(folder):
    path = Path(folder) / "report.json"
    return json.loads(path.read_text()) if path.is_file() else None


def check_ir(checks, args):
    found, reasons = {}, []
    for folder in (args.top_signoff, args.partition_signoff):
        report = signoff_report(folder)
        if report is None:
            reasons.append(f"no report.json in {folder}")
        elif "ir_drop_pct" not in report.get("figures", {}):
            reasons.append(f"{folder}/report.json has no ir_drop_pct")
        else:
            found[folder] = float(report["figures"]["ir_drop_pct"])
    if reasons:
        checks.missing("IR drop of both levels", "; ".join(reasons))
        return
    total = sum(found.values())
    parts = " + ".join(f"{value:.2f}% ({Path(folder).name})" for folder, value in found.items())
    checks.add("IR drop of both levels", total <= IR_DROP_PCT, f"{parts} = {total:.2f}% (at most {IR_DROP_PCT:.0f}%)")


def check_lockstep(checks, args):
    logs = sorted(Path(args.top_signoff, "bench").glob("run.*.log"))
    if not logs:
        checks.missing("latency on all four chains", f"no bench log in {args.top_signoff}/bench")
        return
    failed, latency = [], []
    for log in logs:
        text = log.read_text()
        if "BENCH PASS" not in text or "checked on four chains" not in text or "chains disagree" in text:
            failed.append(log.name)
        latency += [int(value) for value in re.findall(r"^FIGURE latency_cycles (\d+)", text, re.M)]
    worst = max(latency) if latency else None
    passed = not failed and worst is not None and worst <= LATENCY_CYCLES
    text = f"{len(logs) - len(failed)} of {len(logs)} bench runs pass with the four chains' samples on the same cycle"
    text += f", latency {worst} cycles (at most {LATENCY_CYCLES})" if worst is not None else ", no latency figure"
    if failed:
        text += f", failing: {failed[0]}"
    checks.add("latency on all four chains", passed, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", default="build/flow/smap_chain/floorplan.tcl")
    parser.add_argument("--partition-def", default="build/smap_chain/final/smap_chain.def")
    parser.add_argument("--top-def", default="build/smap/final/smap.def")
    parser.add_argument("--partition", default="smap_chain")
    parser.add_argument("--flat", default="build/flat/flat_timing.json")
    parser.add_argument("--top-signoff", default="build/signoff/smap")
    parser.add_argument("--partition-signoff", default="build/signoff/smap_chain")
    parser.add_argument("--items", nargs="+", choices=["layout", "clock", "ir", "bench"],
                        default=["layout", "clock", "ir", "bench"])
    parser.add_argument("--out")
    args = parser.parse_args()

    checks = Checks()
    steps = {"layout": check_layout, "clock": check_clock, "ir": check_ir, "bench": check_lockstep}
    for item in args.items:
        steps[item](checks, args)

    failed = sum(item["status"] == "FAIL" for item in checks.items)
    print(f"{len(checks.items) - failed} passed, {failed} failed")
    if args.out:
        Path(args.out).write_text(json.dumps({"items": checks.items, "failed": failed}, indent=1) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
