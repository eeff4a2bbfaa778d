#!/usr/bin/env python3
"""Toggle rate of the self-test's compare gates in the activity of sign-off's workload run."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the partition's final netlist")
    parser.add_argument("--activity", required=True, help="sign-off's activity file of the workload run")
    parser.add_argument("--net", default="compared_word", help="name part of the gated compare nets")
    parser.add_argument("--expect", type=int, default=160, help="number of gates")
    args = parser.parse_args()

    try:
        netlist = open(args.netlist).read()
        lines = open(args.activity).read().splitlines()
    except OSError as error:
        fail(str(error))

    # cells whose output drives a compare net
    gates = []
    for name, body in re.findall(r"\n\s*sg13g2_\w+\s+(\S+)\s*\((.*?)\);", netlist, re.S):
        for pin, signal in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            if pin in ("X", "Y") and args.net in signal:
                gates.append(f"{name.lstrip(chr(92)).strip()}.{pin}")
    if len(gates) != args.expect:
        fail(f"{len(gates)} cells drive nets named *{args.net}*, not {args.expect}")

    activity = {}
    for line in lines:
        found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if found:
            activity[found.group(1).replace("\\", "")] = float(found.group(2))
    if not activity:
        fail(f"{args.activity}: no activity read")
    missing = [gate for gate in gates if gate not in activity]
    if missing:
        fail(f"{len(missing)} compare gates without activity, first {missing[0]}")

    switching = [gate for gate in gates if activity[gate] > 0]
    if switching:
        fail(f"{len(switching)} of {len(gates)} compare gates switch in the workload, "
             f"first {switching[0]} at {activity[switching[0]]:.4g} toggles a second")
    print(f"PASS  {len(gates)} compare gates, none switches in the workload")


if __name__ == "__main__":
    main()
