#!/usr/bin/env python3
"""Inputs and report of the flat timing run of the top with its partition instances."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

CORNERS = {
    "slow": {"name": "slow_1p08V_125C", "rc": "max", "scale": 1.12, "stdcell": "sg13g2_stdcell_slow_1p08V_125C",
             "sram": "slow_1p08V_125C"},
    "fast": {"name": "fast_1p32V_m40C", "rc": "min", "scale": 0.88, "stdcell": "sg13g2_stdcell_fast_1p32V_m40C",
             "sram": "fast_1p32V_m55C"},
}
GROUPS = [
    ("bc_*", "input"), ("mw_*", "input"), ("cfg_*", "input"), ("rst_n", "input"), ("smp_*", "output"),
    ("ft_in", "input"), ("ft_out", "output"), ("scan_in", "input"), ("scan_out", "output"),
    ("bist_start", "input"), ("bist_done", "output"), ("bist_fail", "output"),
]
MIN_ANNOTATED = 0.99


class Failure(Exception):
    pass


# inputs

def newest(paths, what):
    found = [path for path in paths if path.is_file()]
    if not found:
        raise Failure(f"missing input: {what} (looked for {', '.join(str(path) for path in paths)})")
    return max(found, key=lambda path: path.stat().st_mtime)


def spef_candidates(build, name, corner):
    """(path, scale already in the file) of every SPEF that the flow or sign-off may have left."""
    signoff = [(build / "signoff" / name / "parasitics" / f"{CORNERS[corner]['name']}.spef", CORNERS[corner]["scale"])]
    flow = [build / name / "final" / f"{name}.spef", build / name / "route" / f"{name}.spef",
            build / name / "orfs/results/ihp-sg13g2" / name / "base/6_final.spef",
            build / "flow" / name / "orfs/results/ihp-sg13g2" / name / "base/6_final.spef"]
    return signoff + [(path, 1.0) for path in flow]


def capacitance_unit(path):
    with path.open() as spef:
        for number, line in enumerate(spef):
            match = re.match(r"\*C_UNIT\s+(\S+)\s+PF", line)
            if match:
                return float(match.group(1))
            if number > 50:
                break
    raise Failure(f"{path}: no *C_UNIT in pF in its header")


def pick_spef(build, name, corner, netlist, out):
    candidates = [(path, scale) for path, scale in spef_candidates(build, name, corner) if path.is_file()]
    if not candidates:
        raise Failure(f"missing input: no SPEF of {name} for the {corner} corner")
    path, scale = max(candidates, key=lambda item: item[0].stat().st_mtime)

    # A SPEF older than the netlist comes from an earlier layout.
    if path.stat().st_mtime < netlist.stat().st_mtime - 120:
        raise Failure(f"stale input: {path} is older than {netlist}")
    unit = capacitance_unit(path)
    if abs(unit - scale) > 1e-6:
        raise Failure(f"{path}: C_UNIT {unit} pF where {scale} was expected")

    # Nominal files get the kit's spread for the corner, as sign-off applies it.
    target = CORNERS[corner]["scale"]
    if abs(unit - target) < 1e-6:
        return path, path
    copy = out / f"{name}_{corner}.spef"
    text = path.read_text()
    copy.write_text(text.replace("*C_UNIT 1 PF", f"*C_UNIT {target} PF", 1))
    return path, copy


def instances_of(netlist, partition):
    found = re.findall(rf"^\s*{re.escape(partition)}\s+(\S+)\s*\(", netlist.read_text(), re.M)
    if not found:
        raise Failure(f"{netlist}: no instance of {partition}")
    return sorted(found)


def command_inputs(args):
    build = Path(args.build)
    out = Path(args.out)
    (out / "spef").mkdir(parents=True, exist_ok=True)
    # the routed netlists with their antenna diodes, which the SPEF files hold
    top_netlist = Path(args.top_netlist) if args.top_netlist else newest(
        [build / args.top / "final" / f"{args.top}_timing.v"], f"timing netlist of {args.top}")
    part_netlist = Path(args.partition_netlist) if args.partition_netlist else newest(
        [build / args.partition / "final" / f"{args.partition}_timing.v",
         build / "flow" / args.partition / "final" / f"{args.partition}_timing.v"], f"timing netlist of {args.partition}")
    for path in (top_netlist, part_netlist):
        if not path.is_file():
            raise Failure(f"missing input: {path}")
    instances = instances_of(top_netlist, args.partition)

    kit = Path(args.kit) / "lib"
    sram = Path(args.sram) / "lib"
    sessions = {}
    chosen = {"top_netlist": str(top_netlist), "partition_netlist": str(part_netlist), "instances": instances, "spef": {}}
    for corner, facts in CORNERS.items():
        libs = [kit / f"{facts['stdcell']}.lib"] + [sram / f"{macro}_{facts['sram']}.lib" for macro in args.macros]
        for lib in libs:
            if not lib.is_file():
                raise Failure(f"missing input: {lib}")
        top_source, top_spef = pick_spef(build, args.top, corner, top_netlist, out / "spef")
        part_source, part_spef = pick_spef(build, args.partition, corner, part_netlist, out / "spef")
        chosen["spef"][corner] = {"top": str(top_source), "partition": str(part_source)}
        sessions[corner] = {
            "FLAT_LIBS": " ".join(str(lib) for lib in libs),
            "FLAT_NETLISTS": f"{part_netlist} {top_netlist}",
            "FLAT_TOP_SPEF": str(top_spef),
            "FLAT_INSTANCES": " ".join(instances),
            "FLAT_INSTANCE_SPEFS": " ".join(f"{instance} {part_spef}" for instance in instances),
        }

    # one shell file per corner, sourced by the make recipe
    for corner, variables in sessions.items():
        lines = [f"export {key}='{value}'" for key, value in variables.items()]
        (out / f"{corner}.env").write_text("\n".join(lines) + "\n")
    (out / "inputs.json").write_text(json.dumps(chosen, indent=1) + "\n")
    for corner in CORNERS:
        print(f"{corner}: top SPEF {chosen['spef'][corner]['top']}, partition SPEF {chosen['spef'][corner]['partition']}")


# report

def parse_budgets(paths):
    """{(pattern, direction, side): ns} from set_input_delay and set_output_delay lines."""
    variables, budgets = {}, {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            line = line.split("#")[0].strip()
            match = re.match(r"set\s+(\w+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]$", line)
            if match:
                variables[match.group(1)] = match.group(2).split()
                continue
            match = re.match(r"set_(input|output)_delay\s+\{\*\}\$\w+\s+-(max|min)\s+(\S+)\s+(.+)$", line)
            if not match:
                continue
            direction, side, value, target = match.groups()
            ports = re.match(r"\[get_ports\s+\{?([^}\]]+)\}?\]$", target)
            names = ports.group(1).split() if ports else variables.get(target.lstrip("$"))
            if names is None:
                raise Failure(f"{path}: cannot read the ports of: {line}")
            for name in names:
                budgets[(name, direction, side)] = float(value)
    return budgets


def budget_for(budgets, group, direction, side):
    sample = group.replace("*", "x") + "[0]"
    for (pattern, kind, bound), value in budgets.items():
        if kind == direction and bound == side and (fnmatch.fnmatch(sample, pattern) or pattern == group):
            return value
    return None


def uncertainty(sdc):
    found = {}
    for line in Path(sdc).read_text().splitlines():
        match = re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[get_clocks clk\]", line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"setup", "hold"}:
        raise Failure(f"{sdc}: no setup and hold uncertainty of clk")
    return found


def number(text):
    return None if text == "-" else float(text)


def read_session(path):
    session = {"annotation": {}, "spef": {}, "slack": {}, "clock": {}, "pins": [], "port_registers": {}, "done": False}
    if not path.is_file():
        raise Failure(f"{path}: missing, the session did not run")
    for count, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "spef" and len(fields) == 3:
                session["spef"].setdefault(fields[1], []).append(fields[2])
            elif kind == "annotation" and len(fields) == 4:
                session["annotation"][fields[1]] = (int(fields[2]), int(fields[3]))
            elif kind == "slack" and len(fields) == 3:
                session["slack"][fields[1]] = float(fields[2])
            elif kind == "period" and len(fields) == 2:
                session["period"] = float(fields[1])
            elif kind == "clock" and len(fields) == 4:
                session["clock"][fields[1].rsplit("/", 1)[0]] = (float(fields[2]), float(fields[3]))
            elif kind == "pin" and len(fields) == 8:
                session["pins"].append({"instance": fields[1], "pin": fields[2], "direction": fields[3],
                                        "arrival_max": number(fields[4]), "arrival_min": number(fields[5]),
                                        "required_max": number(fields[6]), "required_min": number(fields[7])})
            elif kind == "port_register" and len(fields) == 4:
                session["port_registers"].setdefault(fields[1], set()).add(fields[3])
            elif kind == "done" and len(fields) == 1:
                session["done"] = True
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{count}: unparsed line: {line}")
    if not session["done"]:
        raise Failure(f"{path}: the session stopped early (error or time-out)")
    return session


# Log lines of the timer that a clean run prints; anything else fails the run.
# Lines that the timer prints in a sound session, as regular expressions,
# kept with the tool layer since they are the tool's own words
LOG_KNOWN_FILE = Path(__file__).resolve().parent.parent / "tools" / "flat_session_lines.txt"


def log_known():
    if not LOG_KNOWN_FILE.is_file():
        raise Failure(f"missing input: {LOG_KNOWN_FILE}")
    lines = [line for line in LOG_KNOWN_FILE.read_text().splitlines() if line and not line.startswith("#")]
    return lines + [r""]


def check_log(path):
    if not path.is_file():
        raise Failure(f"{path}: missing, the session did not run")
    unknown = [line for line in path.read_text().splitlines() if not any(re.fullmatch(known, line) for known in log_known())]
    return [f"{path}: {len(unknown)} unexpected lines, the first: {unknown[0]}"] if unknown else []


def mean(values):
    return sum(values) / len(values) if values else None


def clock_figures(session, instances):
    arrivals = {register: (early + late) / 2 for register, (early, late) in session["clock"].items()}
    scopes = {"top": [time for register, time in arrivals.items() if register.split("/")[0] not in instances]}
    for instance in instances:
        scopes[instance] = [time for register, time in arrivals.items() if register.split("/")[0] == instance]
    figures = {}
    for scope, times in scopes.items():
        if not times:
            raise Failure(f"no clocked register found in {scope}")
        figures[scope] = {"registers": len(times), "min": min(times), "mean": mean(times), "max": max(times)}
    for instance in instances:
        ports = [arrivals[name] for name in session["port_registers"].get(instance, ()) if name in arrivals]
        if not ports:
            raise Failure(f"no port register found in {instance}")
        figures[instance]["port_registers"] = len(ports)
        figures[instance]["port_mean"] = mean(ports)
    return figures


def group_figures(session, instances, clocks, budgets, margins):
    period = session["period"]
    found = {}
    for group, direction in GROUPS:
        entry = {"direction": direction, "budget_max": budget_for(budgets, group, direction, "max"),
                 "budget_min": budget_for(budgets, group, direction, "min")}
        worst_max = worst_min = None
        for pin in session["pins"]:
            if pin["instance"] not in instances or pin["direction"] != direction:
                continue
            base = re.sub(r"\[\d+\]$", "", pin["pin"])
            if not (fnmatch.fnmatch(base, group) or base == group):
                continue
            reference = clocks[pin["instance"]]["port_mean"]
            if direction == "input":
                late = None if pin["arrival_max"] is None else pin["arrival_max"] - reference
                early = None if pin["arrival_min"] is None else pin["arrival_min"] - reference
            else:
                # the outside's share as an output delay, as the partition's SDC states it
                late = None if pin["required_max"] is None else period - margins["setup"] - (pin["required_max"] - reference)
                early = None if pin["required_min"] is None else margins["hold"] - (pin["required_min"] - reference)
            if late is not None and (worst_max is None or late > worst_max[0]):
                time = pin["arrival_max"] if direction == "input" else pin["required_max"]
                worst_max = (late, pin["instance"], pin["pin"], time - reference)
            if early is not None and (worst_min is None or early < worst_min[0]):
                worst_min = (early, pin["instance"], pin["pin"])
        if worst_max:
            delay, instance, pin, time = worst_max
            entry.update({"delay_max": delay, "instance": instance, "pin": pin,
                          ("arrival" if direction == "input" else "required"): time,
                          "margin_max": None if entry["budget_max"] is None else entry["budget_max"] - delay})
        if worst_min:
            delay, instance, pin = worst_min
            entry.update({"delay_min": delay, "instance_min": instance, "pin_min": pin,
                          "margin_min": None if entry["budget_min"] is None else delay - entry["budget_min"]})
        found[group] = entry
    return found


def slack_misses(key, session):
    found = []
    for check in ("setup", "hold"):
        if check not in session["slack"]:
            found.append(f"{key}: no worst {check} slack in the session's data")
        elif session["slack"][check] < 0:
            found.append(f"{key}: worst {check} slack {session['slack'][check]:+.3f} ns")
    return found


# Setup margins are judged at the slow corner and hold margins at the fast
# one, as the partition's budgets were written.
MARGIN_SIDES = {"slow": ("max", "setup"), "fast": ("min", "hold")}


def margin_misses(key, corner, groups, budget_names):
    side, check = MARGIN_SIDES[corner]
    found = []
    for group, item in groups.items():
        if f"delay_{side}" not in item:
            continue
        where = f"{item['instance']}/{item['pin']}" if side == "max" else f"{item['instance_min']}/{item['pin_min']}"
        if item[f"budget_{side}"] is None:
            found.append(f"{key}: {group} has no -{side} budget in {budget_names}, so its {check} margin at {where} "
                         "is not judged")
        elif item[f"margin_{side}"] < 0:
            found.append(f"{key}: {group} {check} margin {item[f'margin_{side}']:+.3f} ns against {budget_names} "
                         f"at {where}")
    return found


def fmt(value, width=7, digits=3):
    return f"{value:{width}.{digits}f}" if isinstance(value, (int, float)) else f"{'-':>{width}}"


def command_report(args):
    out = Path(args.out)
    inputs = json.loads((out / "inputs.json").read_text())
    instances = inputs["instances"]
    results, failures, lines = {}, [], []
    for mode in args.modes:
        budget_files = args.budgets + [args.partition_sdc.replace("MODE", mode)]
        budget_names = " and ".join(Path(path).name for path in budget_files)
        budgets = parse_budgets(budget_files)
        margins = uncertainty(args.partition_sdc.replace("MODE", mode))
        for corner in CORNERS:
            key = f"{mode}/{corner}"
            folder = out / mode / corner
            failures += check_log(folder / "session.log")
            session = read_session(folder / "data.tsv")
            annotation = {}
            for scope, (drivers, missing) in session["annotation"].items():
                fraction = 1 - missing / drivers if drivers else 0.0
                annotation[scope] = {"drivers": drivers, "missing": missing, "fraction": fraction,
                                     "spef": session["spef"].get(scope)}
                if drivers == 0:
                    failures.append(f"{key}: {scope} has no cells, so it was not linked as a netlist")
                elif fraction < MIN_ANNOTATED:
                    failures.append(f"{key}: {scope} has parasitics on {100 * fraction:.1f}% of its drivers "
                                    f"(at least {100 * MIN_ANNOTATED:.0f}%)")
            clocks = clock_figures(session, instances)
            groups = group_figures(session, instances, clocks, budgets, margins)
            failures += slack_misses(key, session)
            failures += margin_misses(key, corner, groups, budget_names)
            results[key] = {"mode": mode, "corner": CORNERS[corner]["name"], "rc": CORNERS[corner]["rc"],
                            "period_ns": session["period"], "setup_slack_ns": session["slack"].get("setup"),
                            "hold_slack_ns": session["slack"].get("hold"), "annotation": annotation,
                            "clock": clocks, "groups": groups}

    # text report
    lines.append("Flat timing of smap with its partition instances as netlists")
    lines.append("")
    lines.append(f"top netlist        {inputs['top_netlist']}")
    lines.append(f"partition netlist  {inputs['partition_netlist']}")
    for corner, spefs in inputs["spef"].items():
        lines.append(f"{corner:5s} top SPEF     {spefs['top']}")
        lines.append(f"{corner:5s} part. SPEF   {spefs['partition']} (with -path for {', '.join(instances)})")
    lines.append("")
    lines.append(f"{'mode':6s} {'corner':16s} {'RC':3s} {'setup':>7s} {'hold':>7s}  annotated")
    for key, result in results.items():
        annotated = " ".join(f"{scope} {100 * item['fraction']:.2f}%" for scope, item in result["annotation"].items())
        lines.append(f"{result['mode']:6s} {result['corner']:16s} {result['rc']:3s} {fmt(result['setup_slack_ns'])} "
                     f"{fmt(result['hold_slack_ns'])}  {annotated}")
    lines.append("")
    lines.append("Clock arrival of clk at the registers (ns, midway between early and late)")
    lines.append(f"{'mode/corner':12s} {'scope':9s} {'regs':>6s} {'min':>7s} {'mean':>7s} {'max':>7s} {'ports':>6s} {'portmean':>8s}")
    for key, result in results.items():
        for scope, item in result["clock"].items():
            lines.append(f"{key:12s} {scope:9s} {item['registers']:6d} {fmt(item['min'])} {fmt(item['mean'])} "
                         f"{fmt(item['max'])} {item.get('port_registers', 0) or '':>6} {fmt(item.get('port_mean'), 8)}")
    lines.append("")
    lines.append("Partition port groups, worst instance, counted from the mean clock arrival at its port registers.")
    lines.append("Inputs give the arrival at the partition pin, outputs the required time there and the outside's")
    lines.append("share as an output delay (period less setup uncertainty less that required time).")
    lines.append(f"{'mode/corner':12s} {'group':9s} {'dir':6s} {'instance':9s} {'pin':16s} {'time':>7s} {'delay':>7s} "
                 f"{'budget':>7s} {'margin':>7s}  {'min':>7s} {'margin':>7s}")
    for key, result in results.items():
        for group, item in result["groups"].items():
            time = item.get("arrival", item.get("required"))
            lines.append(f"{key:12s} {group:9s} {item['direction']:6s} {item.get('instance', '-'):9s} "
                         f"{item.get('pin', 'unconstrained'):16s} {fmt(time)} {fmt(item.get('delay_max'))} "
                         f"{fmt(item['budget_max'])} {fmt(item.get('margin_max'))}  {fmt(item.get('delay_min'))} "
                         f"{fmt(item.get('margin_min'))}")
    lines.append("")
    lines.append("Worst paths of each session: " + ", ".join(str(out / key / "paths.rpt") for key in results))
    lines.append("")
    lines.extend(f"FAIL  {text}" for text in failures)
    lines.append("FAIL" if failures else "PASS")
    (out / "flat_timing.rpt").write_text("\n".join(lines) + "\n")
    summary = {"inputs": inputs, "sessions": results, "failures": failures, "status": "fail" if failures else "pass"}
    (out / "flat_timing.json").write_text(json.dumps(summary, indent=1) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs")
    inputs.add_argument("--build", default="build")
    inputs.add_argument("--out", default="build/flat")
    inputs.add_argument("--top", default="smap")
    inputs.add_argument("--partition", default="smap_chain")
    inputs.add_argument("--top-netlist")
    inputs.add_argument("--partition-netlist")
    inputs.add_argument("--kit", required=True)
    inputs.add_argument("--sram", required=True)
    inputs.add_argument("--macros", nargs="+", required=True)
    report = commands.add_parser("report")
    report.add_argument("--out", default="build/flat")
    report.add_argument("--modes", nargs="+", default=["func", "shift"])
    report.add_argument("--budgets", nargs="+", default=["constraints/smap_chain.budgets_v3.sdc"])
    report.add_argument("--partition-sdc", default="constraints/smap_chain.MODE.sdc")
    args = parser.parse_args()
    try:
        return command_inputs(args) if args.command == "inputs" else command_report(args)
    except Failure as failure:
        print(f"FAIL  {failure}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
