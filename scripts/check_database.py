#!/usr/bin/env python3
"""Hold the top, the partition's views and the flat run to one partition database, and hash them."""

import argparse
import functools
import hashlib
import itertools
import json
import os
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db

PARTITION = "smap_chain"
TOP = "smap"
INSTANCES = [f"u_chain{index}" for index in range(4)]
VIEW_CORNERS = ("slow", "typ", "fast")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
FLAT_MODES = ("func", "shift")
FLAT_CORNERS = ("slow", "fast")
CONFIG_LIBS = {"slow": "SLOW_LIB_FILES", "typ": "TYP_LIB_FILES", "fast": "FAST_LIB_FILES"}
SIGNOFF_LIBS = {"slow": "slow", "typ": "typical", "fast": "fast"}
LISTED = 5

# DEF orientation as klayout's rotation (quarter turns) and mirror at the x axis
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}


class Failure(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def item(self, name, problems, detail):
        self.count += 1
        if problems:
            self.failed.append(name)
            shown = "; ".join(problems[:LISTED]) + (f"; {len(problems) - LISTED} more" if len(problems) > LISTED else "")
            print(f"FAIL  {name}: {shown}")
        else:
            print(f"PASS  {name}: {detail}")

    def run(self, name, check, *args):
        """Run one check; a missing or unreadable input fails that check alone."""
        notes = []
        try:
            problems, detail, *notes = check(*args)
        except (Failure, OSError, RuntimeError, ValueError, KeyError, json.JSONDecodeError,
                tomllib.TOMLDecodeError) as error:
            problems, detail = [f"cannot check: {error}"], ""
        self.item(name, problems, detail)
        for text in notes:
            print(f"note  {name}: {text}")


def same(first, second):
    return Path(first).exists() and Path(second).exists() and os.path.samefile(first, second)


def need(path, what):
    if not Path(path).is_file():
        raise Failure(f"missing {what} {path}")
    return Path(path)


# DEF

def def_section(text, name, path):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise Failure(f"{path}: no {name} section")
    return found.group(1)


def def_header(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or rectangular DIEAREA")
    return int(units.group(1)), tuple(int(value) for value in die.groups())


def orient_point(x, y, orientation):
    turns, mirror = ORIENTATIONS[orientation]
    if mirror:
        y = -y
    for _ in range(turns):
        x, y = -y, x
    return x, y


@functools.cache
def def_pins(path):
    """{name: (direction, use, sorted shapes)} with shapes as (layer, x0, y0, x1, y1) in DEF units."""
    text = need(path, "partition DEF").read_text()
    units, die = def_header(text, path)
    pins = {}
    for entry in def_section(text, "PINS", path).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s+\+ NET\s+\S+", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if not head or not direction:
            raise Failure(f"{path}: unparsed pin entry '{' '.join(entry.split())[:80]}'")
        name = head.group(1).replace("\\", "")
        if re.search(r"\+ (POLYGON|VIA) ", entry):
            raise Failure(f"{path}: pin {name} has a polygon or via shape, which this check does not read")
        shapes = []
        ports = entry.split("+ PORT")[1:] or [entry]
        for port in ports:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            rects = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                               r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not rects:
                raise Failure(f"{path}: pin {name} is not placed or has no shape")
            px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in rects:
                x0, y0, x1, y1 = (int(value) for value in corners)
                ax, ay = orient_point(x0, y0, orientation)
                bx, by = orient_point(x1, y1, orientation)
                shapes.append((layer, px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by)))
        pins[name] = (direction.group(1), use.group(1) if use else "SIGNAL", sorted(shapes))
    return units, die, pins


def def_partition_places(path):
    """{instance: (x, y, orientation)} of every partition in the top DEF, in microns."""
    text = need(path, "top DEF").read_text()
    units, _ = def_header(text, path)
    places = {}
    for entry in def_section(text, "COMPONENTS", path).split(";"):
        found = re.match(rf"\s*-\s+(\S+)\s+{PARTITION}\s(.*)", entry, re.S)
        if not found:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", found.group(2))
        if not place:
            raise Failure(f"{path}: {found.group(1)} is not placed")
        places[found.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units,
                                                    place.group(3))
    return places


# LEF, Liberty, netlist

def lef_macro(path, units):
    """SIZE in DEF units and {pin: (direction, use, sorted shapes)} of the partition's macro."""
    text = need(path, "LEF").read_text()
    macro = re.search(rf"^MACRO {PARTITION}\s*$(.*?)^END {PARTITION}\s*$", text, re.S | re.M)
    if not macro:
        raise Failure(f"{path}: no macro {PARTITION}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise Failure(f"{path}: macro {PARTITION} has no SIZE")
    scaled = lambda value: round(float(value) * units)
    pins = {}
    for found in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, pin = found.group(1), found.group(2)
        direction = re.search(r"^\s*DIRECTION (\w+) ;", pin, re.M)
        use = re.search(r"^\s*USE (\w+) ;", pin, re.M)
        if re.search(r"^\s*(POLYGON|VIA)\b", pin, re.M):
            raise Failure(f"{path}: pin {name} has a polygon or via shape, which this check does not read")
        shapes = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.S | re.M):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    corners = [word for word in words[1:] if word != "MASK"][-4:]
                    x0, y0, x1, y1 = (scaled(value) for value in corners)
                    shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif words[0] != "CLASS":
                    raise Failure(f"{path}: pin {name}: unparsed line '{line.strip()}'")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", sorted(shapes))
    return (scaled(size.group(1)), scaled(size.group(2))), pins


def expand_bus(name):
    found = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if not found:
        return [name]
    base, first, last = found.group(1), int(found.group(2)), int(found.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def liberty_pins(path):
    """{pin: direction} of the partition's cell, bus members one by one, supply pins left out."""
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\}|\bdirection\s*:\s*"?(\w+)"?\s*;')
    stack, pins, cells = [], {}, []
    text = re.sub(r"/\*.*?\*/", "", need(path, "Liberty view").read_text(), flags=re.S)
    for found in token.finditer(text):
        group, name, direction = found.groups()
        if group:
            stack.append([group, name, None])
            if group == "cell":
                cells.append(name)
        elif direction:
            if not stack:
                raise Failure(f"{path}: direction outside any group")
            stack[-1][2] = direction
        else:
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            group, name, direction = stack.pop()
            parent = stack[-1] if stack else None
            if group == "pin" and parent and (parent[0] == "bus" or parent[:2] == ["cell", PARTITION]):
                for bit in expand_bus(name):
                    pins[bit] = direction or (parent[2] if parent[0] == "bus" else None)
    if stack:
        raise Failure(f"{path}: unbalanced braces")
    if cells != [PARTITION]:
        raise Failure(f"{path}: cells {cells}, expected {PARTITION} alone")
    return pins


@functools.cache
def netlist_ports(path):
    """{port bit: direction} of the partition module."""
    text = need(path, "partition netlist").read_text()
    module = re.search(rf"^module {PARTITION}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise Failure(f"{path}: no module {PARTITION}")
    listed = [name.strip().replace("\\", "") for name in module.group(1).split(",")]
    ports = {}
    declared = set()
    for kind, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2), re.M):
        for name in (name.strip().replace("\\", "") for name in names.split(",")):
            declared.add(name)
            bits = [name] if not high else expand_bus(f"{name}[{high}:{low}]")
            for bit in bits:
                ports[bit] = kind
    if sorted(declared) != sorted(listed):
        raise Failure(f"{path}: port list and declarations of {PARTITION} differ")
    return ports


# configuration

def read_make(path, overrides):
    """Variables of a make include as the flow reads it, $(NAME) expanded."""
    values = {}
    text = need(path, "flow configuration").read_text().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*([?:+]?=)\s*(.*?)\s*$", line.split("#")[0])
        if not found:
            continue
        name, operator, value = found.groups()
        if operator == "?=" and name in values:
            continue
        values[name] = (values.get(name, "") + " " + value).strip() if operator == "+=" else value
    values.update(overrides)

    def expand(value, depth=0):
        if depth > 20:
            raise Failure(f"{path}: variables nest too deep")
        return re.sub(r"\$\((\w+)\)", lambda match: expand(values.get(match.group(1), ""), depth + 1), value)

    return {name: expand(value) for name, value in values.items()}


def macro_entry(path):
    config = tomllib.loads(need(path, "sign-off configuration").read_text())
    entries = [macro for macro in config.get("macro", []) if macro.get("name") == PARTITION]
    if len(entries) != 1:
        raise Failure(f"{path}: {len(entries)} [[macro]] entries named {PARTITION}")
    return entries[0]


# layout

def read_gds(path):
    layout = db.Layout()
    layout.read(str(need(path, "GDS")))
    return layout


def partition_cell(layout, where):
    cell = layout.cell(PARTITION)
    if cell is None:
        raise Failure(f"no cell {PARTITION} in the {where} GDS")
    return cell


def subtree(layout, cell):
    return {layout.cell(index).name: layout.cell(index) for index in [cell.cell_index(), *cell.called_cells()]}


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def instance_keys(cell):
    keys = []
    for instance in cell.each_inst():
        array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
        keys.append((instance.cell.name, str(instance.cplx_trans), array))
    return sorted(keys)


def text_keys(shapes):
    return sorted((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


def compare_cells(top_layout, partition_layout):
    """Differences between the two partition trees, and the cells whose shapes repeat in the top."""
    if top_layout.dbu != partition_layout.dbu:
        return [f"database units {top_layout.dbu} and {partition_layout.dbu} um"], [], (0, 0)
    ours = subtree(top_layout, partition_cell(top_layout, "top"))
    theirs = subtree(partition_layout, partition_cell(partition_layout, "partition"))
    problems = [f"cell {name} only in the top GDS" for name in sorted(set(ours) - set(theirs))]
    problems += [f"cell {name} missing from the top GDS" for name in sorted(set(theirs) - set(ours))]
    top_layers, partition_layers = layer_indexes(top_layout), layer_indexes(partition_layout)
    repeated = set()
    shapes = 0
    for name in sorted(set(ours) & set(theirs)):
        for layer in sorted(set(top_layers) | set(partition_layers)):
            mine = ours[name].shapes(top_layers[layer]) if layer in top_layers else None
            other = theirs[name].shapes(partition_layers[layer]) if layer in partition_layers else None
            count_mine, count_other = (mine.size() if mine else 0), (other.size() if other else 0)
            if not count_mine and not count_other:
                continue
            shapes += count_other
            region_mine = db.Region(mine) if mine else db.Region()
            region_other = db.Region(other) if other else db.Region()
            difference = region_mine ^ region_other
            texts_mine, texts_other = (text_keys(mine) if mine else []), (text_keys(other) if other else [])
            if not difference.is_empty():
                area = difference.area() * partition_layout.dbu ** 2
                problems.append(f"cell {name} layer {layer[0]}/{layer[1]}: {area:.3f} um2 differ")
            elif set(texts_mine) != set(texts_other):
                problems.append(f"cell {name} layer {layer[0]}/{layer[1]}: labels differ")
            elif count_mine != count_other or texts_mine != texts_other:
                repeated.add(name)
        instances_mine, instances_other = instance_keys(ours[name]), instance_keys(theirs[name])
        if set(instances_mine) != set(instances_other):
            problems.append(f"cell {name}: {len(set(instances_mine) ^ set(instances_other))} placements differ")
        elif instances_mine != instances_other:
            repeated.add(name)
    return problems, sorted(repeated), (len(theirs), shapes)


# checks

def check_top_cells(top_layout, partition_layout):
    problems = []
    tops = [cell.name for cell in top_layout.top_cells()]
    if tops != [TOP]:
        problems.append(f"top cells {tops}, expected {TOP}")
    named = [cell.name for cell in top_layout.each_cell() if cell.name.startswith(PARTITION)]
    if named != [PARTITION]:
        problems.append(f"cells named like the partition: {', '.join(named) or 'none'}")
    tops = [cell.name for cell in partition_layout.top_cells()]
    if tops != [PARTITION]:
        problems.append(f"partition GDS has top cells {tops}, expected {PARTITION}")
    return problems, f"one cell {PARTITION} under {TOP}"


def check_instances(top_layout, top_def, partition_def):
    units, die, _ = def_pins(partition_def)
    places = def_partition_places(top_def)
    problems = []
    if sorted(places) != INSTANCES:
        problems.append(f"top DEF places {', '.join(sorted(places)) or 'no partition'}, expected {', '.join(INSTANCES)}")
    found = []
    for parent in partition_cell(top_layout, "top").each_parent_inst():
        instance = parent.child_inst()
        if parent.parent_cell_index() != top_layout.top_cell().cell_index():
            problems.append(f"an instance in {top_layout.cell(parent.parent_cell_index()).name}, not in {TOP}")
        if instance.is_regular_array() or instance.is_complex():
            problems.append(f"an array or scaled instance at {instance.dcplx_trans}")
        found.append(instance.trans)
    if len(found) != len(INSTANCES):
        problems.append(f"{len(found)} instances of {PARTITION} in the top GDS, expected {len(INSTANCES)}")

    # The DEF place is the lower left corner of the oriented outline.
    dbu = top_layout.dbu
    outline = db.DBox(0, 0, (die[2] - die[0]) / units, (die[3] - die[1]) / units)
    for name, (x, y, orientation) in sorted(places.items()):
        turns, mirror = ORIENTATIONS[orientation]
        corner = (db.DTrans(turns, mirror, 0, 0) * outline).p1
        expected = db.Trans(turns, mirror, round((x - corner.x) / dbu), round((y - corner.y) / dbu))
        if expected in found:
            found.remove(expected)
        else:
            problems.append(f"{name} at ({x:.2f}, {y:.2f}) {orientation} in the DEF has no instance there in the GDS")
    problems += [f"an instance at {trans.to_dtype(dbu)} that the DEF does not place" for trans in found]
    return problems, ", ".join(f"{name} at ({x:.2f}, {y:.2f}) {turn}" for name, (x, y, turn) in sorted(places.items()))


def check_layout(top_layout, partition_layout):
    problems, repeated, (cells, shapes) = compare_cells(top_layout, partition_layout)
    notes = []
    if repeated and not problems:
        notes.append(f"{len(repeated)} cells of the top GDS hold some shapes or placements twice (for example "
                     f"{', '.join(repeated[:3])}), where the GDS merge read the partition into cells of the same "
                     "name that the kit's GDS or the top's own vias had already filled; their geometry is the same")
    detail = f"{cells} cells with {shapes} shapes of the partition GDS, memories included, equal in the top GDS"
    return problems, detail, *notes


def check_abstract_size(lef, partition_def):
    units, die, _ = def_pins(partition_def)
    size, _ = lef_macro(lef, units)
    die_size = (die[2] - die[0], die[3] - die[1])
    problems = [] if size == die_size and die[:2] == (0, 0) else [
        f"LEF SIZE {size[0] / units} x {size[1] / units} um, DEF die {die}"]
    return problems, f"{size[0] / units} x {size[1] / units} um, as the partition's die"


def shown_shapes(shapes, units):
    return ", ".join(f"{layer} ({', '.join(f'{value / units:g}' for value in box)})" for layer, *box in shapes[:2]) + \
        (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def check_abstract_pins(lef, partition_def):
    units, _, pins = def_pins(partition_def)
    _, abstract = lef_macro(lef, units)
    problems = [f"{name} in the DEF only" for name in sorted(set(pins) - set(abstract))]
    problems += [f"{name} in the LEF only" for name in sorted(set(abstract) - set(pins))]
    for name in sorted(set(pins) & set(abstract)):
        direction, use, shapes = pins[name]
        lef_direction, lef_use, lef_shapes = abstract[name]
        if (direction, use) != (lef_direction, lef_use):
            problems.append(f"{name}: {lef_direction} {lef_use} in the LEF, {direction} {use} in the DEF")
        elif shapes != lef_shapes:
            problems.append(f"{name}: {shown_shapes(lef_shapes, units)} in the LEF, "
                            f"{shown_shapes(shapes, units)} in the DEF")
    return problems, f"{len(pins)} pins with the DEF's names, directions, layers and shapes"


def check_timing_view(lib, netlist):
    ports = netlist_ports(netlist)
    pins = liberty_pins(lib)
    problems = [f"{name} in the netlist only" for name in sorted(set(ports) - set(pins))]
    problems += [f"{name} in the view only" for name in sorted(set(pins) - set(ports))]
    problems += [f"{name}: {pins[name]} in the view, {ports[name]} in the netlist"
                 for name in sorted(set(ports) & set(pins)) if pins[name] != ports[name]]
    return problems, f"{len(pins)} pins with the netlist's names and directions"


def check_named_views(args, views):
    problems = []
    overrides = dict(item.split("=", 1) for item in args.flow_vars)
    config = read_make(args.flow_config, overrides)

    def named(where, listed, path, what):
        entries = [entry for entry in listed.split() if Path(entry).name.startswith(PARTITION)]
        matching = [entry for entry in entries if same(entry, path)]
        if len(entries) != 1 or not matching:
            problems.append(f"{where} names {' '.join(entries) or 'no'} {what}, not {path}")

    named(f"{args.flow_config} ADDITIONAL_LEFS", config.get("ADDITIONAL_LEFS", ""), views["lef"], "LEF")
    named(f"{args.flow_config} ADDITIONAL_GDS", config.get("ADDITIONAL_GDS", ""), args.partition_gds, "GDS")
    for corner, variable in CONFIG_LIBS.items():
        named(f"{args.flow_config} {variable}", config.get(variable, ""), views[corner], "view")

    macro = macro_entry(args.signoff)
    named(f"{args.signoff} macro lef", macro.get("lef", ""), views["lef"], "LEF")
    named(f"{args.signoff} macro gds", macro.get("gds", ""), args.partition_gds, "GDS")
    for corner, key in SIGNOFF_LIBS.items():
        named(f"{args.signoff} macro lib.{key}", macro.get("lib", {}).get(key, ""), views[corner], "view")
    files = tomllib.loads(need(args.partition_signoff, "sign-off configuration").read_text()).get("files", {})
    named(f"{args.partition_signoff} files.gds", files.get("gds", ""), args.partition_gds, "GDS")
    return problems, "the flow and sign-off configurations of the top name these views and the signed-off GDS"


def spef_design(path):
    with open(path) as spef:
        for number, line in enumerate(spef):
            found = re.match(r'\*DESIGN\s+"?([^"\s]+)"?', line)
            if found:
                return found.group(1)
            if number > 50:
                break
    raise Failure(f"{path}: no *DESIGN in its header")


def check_parasitics(args):
    problems = []
    layout_time = need(args.partition_def, "partition DEF").stat().st_mtime
    for corner, name in SIGNOFF_CORNERS.items():
        path = need(Path(args.parasitics) / f"{name}.spef", "sign-off SPEF")
        if spef_design(path) != PARTITION:
            problems.append(f"{path} is of {spef_design(path)}")
        if path.stat().st_mtime < layout_time:
            problems.append(f"{path} is older than {args.partition_def}")
    return problems, f"{len(SIGNOFF_CORNERS)} corners of {PARTITION}, each extracted after its final DEF"


def same_but_scale(copy, source):
    """A corner copy of a SPEF differs from its source in the *C_UNIT line alone."""
    with open(copy) as first, open(source) as second:
        try:
            for line, other in zip(first, second, strict=True):
                if line != other and not (line.startswith("*C_UNIT") and other.startswith("*C_UNIT")):
                    return False
        except ValueError:
            return False
    return True


def flat_start(flat):
    return need(Path(flat) / "inputs.json", "flat run inputs").stat().st_mtime


# The flat run reads netlists that also hold the physical-only cells, the
# port antenna diodes among them, since the sign-off SPEF holds their nodes.
# Such a netlist must hold every instance of the final netlist, of the same
# cell, and besides them antenna diodes alone.
PHYSICAL_ONLY = re.compile(r"^sg13g2_antenna")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def netlist_instances(path):
    text = need(Path(path), "netlist").read_text()
    return {name.lstrip("\\"): cell for cell, name in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\(", text)
            if cell not in VERILOG_WORDS}


def check_timing_netlists(args):
    problems, counts = [], []
    for level, final, timing in (("smap_chain", args.partition_netlist, args.partition_timing_netlist),
                                 ("smap", args.top_netlist, args.top_timing_netlist)):
        final_cells, timing_cells = netlist_instances(final), netlist_instances(timing)
        if not final_cells:
            problems.append(f"{level}: no instance in {final}")
            continue
        missing = sorted(name for name in final_cells if name not in timing_cells)
        changed = sorted(name for name in final_cells if name in timing_cells and timing_cells[name] != final_cells[name])
        extra = sorted(name for name in timing_cells if name not in final_cells and not PHYSICAL_ONLY.match(timing_cells[name]))
        for what, names in (("missing", missing), ("of another cell", changed), ("added, not antenna diodes", extra)):
            if names:
                problems.append(f"{level}: {len(names)} instances {what} in {timing}: {', '.join(names[:5])}")
        counts.append(f"{level} {len(final_cells)} instances and {len(timing_cells) - len(final_cells)} diodes")
    return problems, "; ".join(counts)


def check_flat_inputs(args):
    flat = Path(args.flat)
    inputs = json.loads(need(flat / "inputs.json", "flat run inputs").read_text())
    start = flat_start(flat)
    problems = []
    for key, path in (("partition_netlist", args.partition_timing_netlist), ("top_netlist", args.top_timing_netlist)):
        if not same(inputs[key], path):
            problems.append(f"{key} is {inputs[key]}, not {path}")
        elif Path(path).stat().st_mtime > start:
            problems.append(f"{path} changed after the flat run read it")
    if sorted(inputs["instances"]) != INSTANCES:
        problems.append(f"instances {inputs['instances']}, expected {INSTANCES}")
    for corner in FLAT_CORNERS:
        variables = dict(re.findall(r"^export (\w+)='([^']*)'$", need(flat / f"{corner}.env", "flat run inputs")
                                    .read_text(), re.M))
        netlists = variables.get("FLAT_NETLISTS", "").split()
        if (len(netlists) != 2 or not same(netlists[0], args.partition_timing_netlist)
                or not same(netlists[1], args.top_timing_netlist)):
            problems.append(f"{corner}.env reads {' '.join(netlists) or 'no netlist'}")
        if variables.get("FLAT_INSTANCES", "").split() != INSTANCES:
            problems.append(f"{corner}.env times instances {variables.get('FLAT_INSTANCES')}")
    return problems, f"{args.partition_timing_netlist} for {', '.join(INSTANCES)}, with {args.top_timing_netlist}"


def check_flat_session(args, mode, corner, compared):
    flat = Path(args.flat)
    data = need(flat / mode / corner / "data.tsv", "flat run data")
    rows = [line.split("\t") for line in data.read_text().splitlines() if line.startswith("spef\t")]
    start = flat_start(flat)
    signoff = Path(args.parasitics) / f"{SIGNOFF_CORNERS[corner]}.spef"
    problems = []
    scopes = [row[1] for row in rows if len(row) == 3]
    if len(rows) != len(scopes) or sorted(scopes) != sorted(["top", *INSTANCES]):
        problems.append(f"parasitics rows for {', '.join(scopes) or 'nothing'}, expected top and {', '.join(INSTANCES)}")
    read = {row[1]: row[2] for row in rows if len(row) == 3}
    readers = {}
    for name in INSTANCES:
        if name in read:
            readers.setdefault(read[name], []).append(name)
    if len(readers) > 1:
        problems.append(f"the four instances read {len(readers)} different SPEF files")
    for path, names in sorted(readers.items()):
        if not same(path, signoff):
            problems.append(f"{', '.join(names)} read {path}, not the sign-off SPEF {signoff}")
        elif Path(path).stat().st_mtime > start:
            problems.append(f"{path} changed after the flat run read it")
    if "top" in read:
        top = read["top"]
        if not Path(top).is_file():
            problems.append(f"the top's SPEF {top} is gone")
        elif same(top, Path(args.top_parasitics) / f"{SIGNOFF_CORNERS[corner]}.spef"):
            if Path(top).stat().st_mtime < Path(args.top_def).stat().st_mtime:
                problems.append(f"the top's sign-off SPEF {top} is older than {args.top_def}")
            elif Path(top).stat().st_mtime > start:
                problems.append(f"{top} changed after the flat run read it")
        elif not same(top, args.top_spef):
            if top not in compared:
                compared[top] = same_but_scale(top, need(args.top_spef, "top SPEF"))
            if not compared[top]:
                problems.append(f"the top's SPEF {top} is not {args.top_spef} at another scale")
        elif Path(top).stat().st_mtime > start:
            problems.append(f"{top} changed after the flat run read it")
    return problems, f"one sign-off SPEF ({signoff.name}) for all four instances, the top's SPEF {shown_path(read.get('top', '-'))}"


# manifest

def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def manifest_files(args, views):
    flat = Path(args.flat)
    files = [
        (args.partition_gds, "partition GDS"),
        (args.partition_def, "partition DEF"),
        (args.partition_netlist, "partition netlist"),
        (args.partition_timing_netlist, "partition netlist with physical-only cells"),
        (args.partition_spef, "partition SPEF, flow"),
        *[(Path(args.parasitics) / f"{name}.spef", f"partition SPEF, sign-off, {corner}")
          for corner, name in SIGNOFF_CORNERS.items()],
        (views["lef"], "partition LEF"),
        *[(views[corner], f"partition Liberty, {corner}") for corner in VIEW_CORNERS],
        (args.top_gds, "top GDS"),
        (args.top_def, "top DEF"),
        (args.top_netlist, "top netlist"),
        (args.top_timing_netlist, "top netlist with physical-only cells"),
        (args.top_spef, "top SPEF, flow"),
        *[(path, "SDC" if Path(path).parent.name == "constraints" else "SDC, resolved") for path in args.sdc],
        (flat / "inputs.json", "flat inputs"),
        *[(flat / f"{corner}.env", f"flat inputs, {corner}") for corner in FLAT_CORNERS],
    ]
    for corner in FLAT_CORNERS:
        rows = [line.split("\t") for line in need(flat / "func" / corner / "data.tsv", "flat run data")
                .read_text().splitlines() if line.startswith("spef\ttop\t")]
        if rows and not same(rows[0][2], args.top_spef):
            files.append((rows[0][2], f"flat inputs, top SPEF, {corner}"))
    return files


def shown_path(path):
    """Path as the project names it, through the build link where it lies below one."""
    path = Path(path)
    if not path.is_absolute():
        return os.path.normpath(path)
    for link in Path.cwd().iterdir():
        if link.is_symlink() and link.is_dir() and path.is_relative_to(link.resolve()):
            return str(Path(link.name) / path.relative_to(link.resolve()))
    return os.path.relpath(path) if path.is_relative_to(Path.cwd()) else str(path)


def dated(path):
    """True for a SPEF whose header holds the time it was written."""
    if Path(path).suffix != ".spef":
        return False
    with open(path) as stream:
        for line in itertools.islice(stream, 20):
            if line.startswith("*DATE"):
                return line[len("*DATE"):].strip() not in ("", '""')
    return False


def write_manifest(path, files, made_by):
    lines = [f"# Generated by {made_by} (scripts/check_database.py); not edited by hand",
             "# A file marked 'this build only' holds the time it was written, so that a rebuild of the",
             "# same commit gives it another hash.",
             "# sha256  path  role"]
    for file, role in files:
        role += ", this build only" if dated(need(file, role)) else ""
        lines.append(f"{digest(file)}  {shown_path(file)}  {role}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-gds", default="build/smap/final/smap.gds")
    parser.add_argument("--top-def", default="build/smap/final/smap.def")
    parser.add_argument("--top-netlist", default="build/smap/final/smap.v")
    parser.add_argument("--top-timing-netlist", default="build/smap/final/smap_timing.v",
                        help="the top's netlist with its physical-only cells, which the flat run reads")
    parser.add_argument("--top-spef", default="build/smap/orfs/results/ihp-sg13g2/smap/base/6_final.spef")
    parser.add_argument("--top-parasitics", default="build/signoff/smap/parasitics", help="the top's sign-off SPEF folder")
    parser.add_argument("--partition-gds", default="build/smap_chain/final/smap_chain.gds")
    parser.add_argument("--partition-def", default="build/smap_chain/final/smap_chain.def")
    parser.add_argument("--partition-netlist", default="build/smap_chain/final/smap_chain.v")
    parser.add_argument("--partition-timing-netlist", default="build/smap_chain/final/smap_chain_timing.v",
                        help="the partition's netlist with its physical-only cells, which the flat run reads")
    parser.add_argument("--partition-spef", default="build/smap_chain/final/smap_chain.spef")
    parser.add_argument("--views", default="build/smap_chain/views", help="folder of the LEF and Liberty views")
    parser.add_argument("--parasitics", default="build/signoff/smap_chain/parasitics", help="sign-off SPEF folder")
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--flow-config", default="flow/smap/config.mk")
    parser.add_argument("--flow-vars", nargs="*", default=[], help="NAME=VALUE as the top's flow gets them")
    parser.add_argument("--signoff", default="signoff/smap.toml")
    parser.add_argument("--partition-signoff", default="signoff/smap_chain.toml")
    parser.add_argument("--sdc", nargs="+", default=sorted(str(path) for path in Path("constraints").glob("*.sdc")))
    parser.add_argument("--manifest", default="build/handoff/MANIFEST.sha256")
    parser.add_argument("--made-by", default="make check-database")
    args = parser.parse_args()

    views = {"lef": Path(args.views) / f"{PARTITION}.lef"}
    views.update({corner: Path(args.views) / f"{PARTITION}_{corner}.lib" for corner in VIEW_CORNERS})
    Path(args.manifest).unlink(missing_ok=True)
    report = Report()

    # one partition layout in the top
    try:
        top_layout, partition_layout = read_gds(args.top_gds), read_gds(args.partition_gds)
    except (Failure, OSError, RuntimeError) as error:
        report.item("top GDS", [f"cannot check: {error}"], "")
    else:
        report.run("top cells", check_top_cells, top_layout, partition_layout)
        report.run("instances", check_instances, top_layout, args.top_def, args.partition_def)
        report.run("partition layout", check_layout, top_layout, partition_layout)

    # abstract and timing views
    report.run("abstract size", check_abstract_size, views["lef"], args.partition_def)
    report.run("abstract pins", check_abstract_pins, views["lef"], args.partition_def)
    for corner in VIEW_CORNERS:
        report.run(f"timing view {corner}", check_timing_view, views[corner], args.partition_netlist)
    report.run("views named", check_named_views, args, views)

    # parasitics and the flat run
    report.run("sign-off parasitics", check_parasitics, args)
    report.run("timing netlists", check_timing_netlists, args)
    report.run("flat inputs", check_flat_inputs, args)
    compared = {}
    for mode in FLAT_MODES:
        for corner in FLAT_CORNERS:
            report.run(f"flat {mode}/{corner}", check_flat_session, args, mode, corner, compared)

    if report.failed:
        print(f"{len(report.failed)} of {report.count} database checks failed; no manifest written")
        return 1
    try:
        files = manifest_files(args, views)
        write_manifest(args.manifest, files, args.made_by)
    except (Failure, OSError) as error:
        print(f"FAIL  manifest: {error}")
        return 1
    print(f"database checks passed ({report.count}); {len(files)} files hashed into {args.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
