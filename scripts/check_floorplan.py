#!/usr/bin/env python3
"""Hold a placed chain partition to its floorplan, pin and scan targets."""

import argparse
import re
import sys

UTILIZATION = (0.51, 0.55)
ASPECT = (1.25, 1.35)
ROUTING_LAYERS = ("Metal1", "TopMetal1")
SCAN_CHAINS = 4

PIN_SIDES = [
    (r"(bc|mw|cfg|bist)_\w+(\[\d+\])?|clk|rst_n|scan_en|test_mode|scan_(in|out)\[\d+\]", "north"),
    (r"smp_\w+(\[\d+\])?", "south"),
    (r"ft_in\[\d+\]", "west"),
    (r"ft_out\[\d+\]", "east"),
]

# role by instance path: upper macros in R0 (DEF N), lower ones mirrored (DEF FS)
MACRO_ROLES = [
    (r"u_matrix\.u_copy0\.", "matrix", "upper", "N"),
    (r"u_matrix\.u_copy1\.", "matrix", "lower", "FS"),
    (r"g_bank\[0\]\.u_sram\.", "bank", "upper", "N"),
    (r"g_bank\[1\]\.u_sram\.", "bank", "lower", "FS"),
]


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed.append(name)


def read_floorplan(path):
    values = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"set floorplan\((\w+)\) \{?([^}]*)\}?\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).split()
    return values


def read_config(path):
    values = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_def(path):
    design = {"units": None, "die": None, "pins": {}, "components": {}, "nets": {}}
    with open(path) as text:
        content = text.read()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = int(units.group(1))
    design["units"] = scale
    design["die"] = tuple(int(v) / scale for v in die.groups())

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", content, re.S | re.M)
    if not pins:
        raise ValueError("no PINS section")
    for entry in pins.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if name and place:
            design["pins"][name.group(1).replace("\\", "")] = (
                int(place.group(1)) / scale, int(place.group(2)) / scale, layer.group(1) if layer else None)

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.S | re.M)
    if not components:
        raise ValueError("no COMPONENTS section")
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", match.group(3))
        design["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None,
            "halo": tuple(int(v) / scale for v in halo.groups()) if halo else None,
        }

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", content, re.S | re.M)
    for entry in nets.group(1).split(";") if nets else []:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name:
            ends = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            design["nets"][name.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in ends]
    return design


def trace_chains(design):
    """Follow each scan input through buffers and flops to its scan output."""
    net_of = {}
    for net, ends in design["nets"].items():
        for end in ends:
            net_of[end] = net
    master = {name: c["master"] for name, c in design["components"].items()}
    chains = {}
    for port in sorted(p for p in design["pins"] if p.startswith("scan_in[")):
        index = port[len("scan_in["):-1]
        target = ("PIN", f"scan_out[{index}]")
        net = net_of.get(("PIN", port))
        flops = 0
        seen = set()
        while net and net not in seen:
            seen.add(net)
            ends = design["nets"].get(net, [])
            if target in ends:
                chains[index] = flops
                break
            following = None
            for inst, pin in ends:
                if pin == "SCD":
                    flops += 1
                    following = net_of.get((inst, "Q"))
                    break
                if pin == "A" and master.get(inst, "").startswith("sg13g2_buf"):
                    following = net_of.get((inst, "X"))
            net = following
    return chains


def pin_side(x, y, die):
    x0, y0, x1, y1 = die
    sides = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
    return min(sides, key=sides.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="Tcl numbers of flow/floorplan.py")
    parser.add_argument("--config", required=True, help="the flow configuration")
    parser.add_argument("--scan", choices=("stitched", "unstitched"), default="stitched")
    args = parser.parse_args()

    report = Report()
    try:
        floorplan = read_floorplan(args.floorplan)
        config = read_config(args.config)
        design = read_def(args.def_file)
        core = [float(v) for v in floorplan["core"]]
        cell_area = float(floorplan["cell_area"][0])
        macro_area = float(floorplan["macro_area"][0])
        band_bottom = float(floorplan["feedthrough_bottom"][0])
        band_pitch = float(floorplan["feedthrough_pitch"][0])
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    # outline
    width, height = core[2] - core[0], core[3] - core[1]
    utilization = (cell_area + macro_area) / (width * height)
    report.item("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                f"{utilization:.1%} of a {width:.2f} x {height:.2f} um core at the floorplan stage")
    aspect = height / width
    report.item("aspect", ASPECT[0] <= aspect <= ASPECT[1], f"height over width {aspect:.3f}")
    x0, y0, x1, y1 = design["die"]
    inside = x0 <= core[0] and y0 <= core[1] and core[2] <= x1 and core[3] <= y1
    report.item("die", inside, f"{x1 - x0:.2f} x {y1 - y0:.2f} um around the core")

    # macros
    macros = {name: c for name, c in design["components"].items() if c["master"].startswith("RM_IHPSG13")}
    report.item("macro count", len(macros) == 4, f"{len(macros)} memories")
    rows = {}
    for name, component in sorted(macros.items()):
        roles = [role for role in MACRO_ROLES if re.match(role[0], name)]
        if not roles or not component["place"]:
            report.item(f"macro {name}", False, "no role or not placed")
            continue
        _, kind, level, orientation = roles[0]
        placed = component["place"][2]
        report.item(f"macro {name}", placed == orientation, f"{kind} {level}, {placed}, expected {orientation}")
        halo = component["halo"]
        report.item(f"halo {name}", bool(halo) and min(halo) > 0, f"{halo} um" if halo else "none")
        rows[(kind, level)] = component["place"][1]
    if len(rows) == 4:
        stacked = rows[("matrix", "upper")] > rows[("matrix", "lower")] > rows[("bank", "upper")] > rows[("bank", "lower")]
        report.item("macro stack", stacked, "matrix upper, matrix lower, bank upper, bank lower from north to south")

    # pins
    wrong = []
    unplaced = []
    for name, (x, y, layer) in design["pins"].items():
        expected = [side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)]
        if not expected:
            unplaced.append(name)
        elif pin_side(x, y, design["die"]) != expected[0]:
            wrong.append(f"{name} on the {pin_side(x, y, design['die'])} edge")
    report.item("pin sides", not wrong and not unplaced,
                f"{len(design['pins'])} pins" + "".join(f"; {w}" for w in wrong[:8]) +
                (f"; no side for {', '.join(unplaced[:8])}" if unplaced else ""))

    feedthrough = sorted(int(m.group(1)) for n in design["pins"] if (m := re.fullmatch(r"ft_in\[(\d+)\]", n)))
    mismatched = []
    for bit in feedthrough:
        west = design["pins"].get(f"ft_in[{bit}]")
        east = design["pins"].get(f"ft_out[{bit}]")
        if not east or abs(west[1] - east[1]) > 1e-3 or west[2] != "Metal5" or east[2] != "Metal5":
            mismatched.append(bit)
    report.item("feedthrough heights", bool(feedthrough) and not mismatched,
                f"{len(feedthrough)} bits" + (f"; unequal or off Metal5: {mismatched[:8]}" if mismatched else ""))
    if feedthrough:
        heights = [design["pins"][f"ft_in[{bit}]"][1] for bit in feedthrough]
        top = band_bottom + (len(feedthrough) - 1) * band_pitch
        report.item("feedthrough band", min(heights) >= band_bottom - band_pitch and max(heights) <= top + band_pitch,
                    f"{min(heights):.2f} to {max(heights):.2f} um, band {band_bottom:.2f} to {top:.2f} um")

    # routing layers
    layers = (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"))
    report.item("routing layers", layers == ROUTING_LAYERS, f"{layers[0]} to {layers[1]}")

    # scan
    # Spares: every pin of a spare on its cluster's tie nets, so inputs tied
    # and outputs open. Unused spare flops stay off the scan chains.
    spares = {name for name in design["components"] if name.startswith("spare_")}
    used = set()
    for net, ends in design["nets"].items():
        tie = re.fullmatch(r"spare_\d+_low_\d+", net)
        for inst, _ in ends:
            if inst in spares and not tie:
                used.add(inst)
    clusters = {name.split("_")[1] for name in spares}
    if not spares and args.scan == "unstitched":
        print("note  spares: none in this input, which is taken as placed before spares were added")
    else:
        report.item("spares", bool(spares) and not used,
                    f"{len(spares)} cells in {len(clusters)} clusters" +
                    (f"; wired into the design: {', '.join(sorted(used)[:8])}" if used else ", inputs tied and outputs open"))

    if args.scan == "stitched":
        chains = trace_chains(design)
        flops = sum(1 for name, c in design["components"].items()
                    if c["master"].startswith("sg13g2_sdf") and not (name in spares and name not in used))
        lengths = ", ".join(f"{length}" for _, length in sorted(chains.items()))
        report.item("scan chains", len(chains) == SCAN_CHAINS and sum(chains.values()) == flops,
                    f"{len(chains)} of {SCAN_CHAINS} traced from scan_in to scan_out ({lengths} flops), "
                    f"{flops} scan flops in all")
    else:
        print("note  scan chains: not checked, the input is taken as unstitched")

    if report.failed:
        print(f"{len(report.failed)} of the floorplan checks failed")
        return 1
    print("floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
