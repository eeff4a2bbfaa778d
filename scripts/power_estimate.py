#!/usr/bin/env python3
"""Power of one level's sign-off run by register group and SRAM port, and what gating, SRAM enables and isolation save."""

import argparse
import bisect
import itertools
import json
import math
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

MAX_ROOTS = 12
MAX_CONE_DEPTH = 10
TOLERANCE = 0.01


class EstimateError(Exception):
    pass


def fail(message):
    raise EstimateError(message)


def require(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path}: missing file")
    return path


def locate(folder, *names):
    """The first of the names under the folder: the saved copies keep them flat, a sign-off run in subfolders."""
    for name in names:
        if (folder / name).is_file():
            return folder / name
    fail(f"{folder}: missing file, none of {', '.join(names)}")


# Boolean functions of Liberty

class Function:
    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!()*+^&|']|[01]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            fail(f"cannot read the function '{text}'")
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"cannot read the function '{text}'")
        self.names = sorted({token for token in self.tokens if re.match(r"[A-Za-z_]", token)})

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            fail(f"cannot read the function '{self.text}'")
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                fail(f"cannot read the function '{self.text}'")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def __call__(self, values):
        return evaluate(self.tree, values)


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(path):
    """Tokens with the line ends kept, because some views leave out the semicolon of a simple attribute."""
    text = require(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    return [token[1:-1] if token.startswith('"') else token for token in LIBERTY_TOKEN.findall(text)]


def skip_lines(tokens, position):
    while position < len(tokens) and tokens[position] == "\n":
        position += 1
    return position


def parse_liberty_group(tokens, position, path):
    group = {"type": tokens[position], "args": [], "attrs": {}, "groups": []}
    position = skip_lines(tokens, position + 1)
    if tokens[position] != "(":
        fail(f"{path}: group {group['type']} has no arguments")
    position += 1
    while tokens[position] != ")":
        if tokens[position] not in (",", "\n"):
            group["args"].append(tokens[position])
        position += 1
    position = skip_lines(tokens, position + 1)
    if tokens[position] != "{":
        fail(f"{path}: group {group['type']} has no body")
    position = skip_lines(tokens, position + 1)
    while tokens[position] != "}":
        name = tokens[position]
        following = skip_lines(tokens, position + 1)
        if tokens[following] == ":":
            value = []
            position = skip_lines(tokens, following + 1)
            while tokens[position] not in (";", "}", "\n"):
                value.append(tokens[position])
                position += 1
            if tokens[position] == ";":
                position += 1
            group["attrs"][name] = " ".join(value)
        elif tokens[following] == "(":
            end = following + 1
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            after = skip_lines(tokens, end)
            if tokens[after] == "{":
                child, position = parse_liberty_group(tokens, position, path)
                group["groups"].append(child)
            else:
                group["attrs"].setdefault(name, []).append(
                    [token for token in tokens[following + 1:end - 1] if token not in (",", "\n")])
                position = end + 1 if tokens[end] == ";" else end
        else:
            fail(f"{path}: cannot read the Liberty text near '{' '.join(tokens[position:position + 4])}'")
        position = skip_lines(tokens, position)
    return group, position + 1


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


def power_table(group):
    table = {"index_1": None, "index_2": None, "values": None}
    for key in ("index_1", "index_2"):
        if key in group["attrs"]:
            table[key] = numbers(" ".join(group["attrs"][key][0]))
    if "values" not in group["attrs"]:
        fail(f"a power table of {group['type']} has no values")
    table["values"] = [numbers(row) for row in group["attrs"]["values"][0]]
    return table


class Pin:
    def __init__(self, group):
        attrs = group["attrs"]
        self.name = group["args"][0]
        self.direction = attrs.get("direction", "")
        self.clock = attrs.get("clock", "false") == "true"
        self.capacitance = float(attrs["capacitance"]) if "capacitance" in attrs else 0.0
        self.function = Function(attrs["function"]) if "function" in attrs else None
        self.powers = []
        for child in group["groups"]:
            if child["type"] != "internal_power":
                continue
            tables = {}
            for table in child["groups"]:
                if table["type"] in ("rise_power", "fall_power", "power"):
                    tables[table["type"]] = power_table(table)
            self.powers.append({"related": child["attrs"].get("related_pin"), "when": child["attrs"].get("when"),
                                "tables": tables})


class Cell:
    def __init__(self, group, macro):
        self.name = group["args"][0]
        self.macro = macro
        self.pins = {}
        self.sequential = False
        self.clock_gate = "clock_gating_integrated_cell" in group["attrs"]
        self.next_state = None
        for child in group["groups"]:
            if child["type"] in ("pin", "bus"):
                pin = Pin(child)
                self.pins[pin.name] = pin
            elif child["type"] in ("ff", "latch"):
                self.sequential = True
                if "next_state" in child["attrs"]:
                    self.next_state = Function(child["attrs"]["next_state"])
                elif "data_in" in child["attrs"]:
                    self.next_state = Function(child["attrs"]["data_in"])
        self.outputs = [pin for pin in self.pins.values() if pin.direction == "output"]
        self.inputs = [pin for pin in self.pins.values() if pin.direction == "input"]
        self.logic = (not self.sequential and not self.clock_gate and not macro and len(self.outputs) >= 1
                      and all(pin.function is not None for pin in self.outputs))

    def buffer_polarity(self):
        if not self.logic or len(self.outputs) != 1 or len(self.inputs) != 1:
            return None
        name = self.inputs[0].name
        high = self.outputs[0].function({name: True})
        low = self.outputs[0].function({name: False})
        if high and not low:
            return False
        if low and not high:
            return True
        return None

    def constant(self):
        if not self.logic or self.inputs or len(self.outputs) != 1:
            return None
        return self.outputs[0].function({})


def read_liberty(path, macro=False):
    tokens = liberty_tokens(path)
    cells = {}
    position = 0
    while position < len(tokens) and tokens[position] != "library":
        position += 1
    if position == len(tokens):
        fail(f"{path}: no library group")
    library, _ = parse_liberty_group(tokens, position, path)
    for group in library["groups"]:
        if group["type"] == "cell":
            cells[group["args"][0]] = Cell(group, macro)
    if not cells:
        fail(f"{path}: no cells")
    return cells


def interpolate(axis, value):
    if axis is None or len(axis) == 1:
        return 0, 0, 0.0
    value = min(max(value, axis[0]), axis[-1])
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def table_value(table, slew, load):
    rows = table["values"]
    i0, i1, fi = interpolate(table["index_1"], slew)
    if len(rows) == 1 and table["index_2"] is None:
        row = rows[0]
        if len(row) == 1:
            return row[0]
        return row[i0] + (row[i1] - row[i0]) * fi
    j0, j1, fj = interpolate(table["index_2"], load)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fj
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fj
    return low + (high - low) * fi


def possible(when, state):
    names = [name for name in when.names if name not in state]
    return any(when({**state, **dict(zip(names, values))}) for values in itertools.product((False, True), repeat=len(names)))


def pin_energy(pin, slew, load, related=None, state=None):
    """Rise plus fall energy in pJ, averaged over the state-dependent groups that the mode allows.

    A group without a condition is the default, used only where no conditional group applies.
    """
    related_groups = [power for power in pin.powers if power["related"] == related]
    groups = [power for power in related_groups if power["when"] and possible(Function(power["when"]), state or {})]
    if not groups:
        groups = [power for power in related_groups if not power["when"]]
    if not groups:
        return 0.0
    total = 0.0
    for power in groups:
        for kind in ("rise_power", "fall_power"):
            if kind in power["tables"]:
                total += table_value(power["tables"][kind], slew, load)
    return total / len(groups)


# Gate-level netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[(){},;.\[\]:=]|\S")


class Netlist:
    def __init__(self, path):
        self.path = require(path)
        text = self.path.read_text()
        stripped = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)
        stripped = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), stripped, flags=re.S)
        self.text = stripped
        self.tokens = [(match.group(0), match.start()) for match in NETLIST_TOKEN.finditer(stripped)]
        self.position = 0
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.parse()

    def error(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][1]
        line = self.text.count("\n", 0, offset) + 1
        fail(f"{self.path}:{line}: {message}")

    def token(self, ahead=0):
        index = self.position + ahead
        if index >= len(self.tokens):
            self.error("unexpected end of the netlist")
        value = self.tokens[index][0]
        return value[1:] if value.startswith("\\") else value

    def expect(self, value):
        if self.token() != value:
            self.error(f"expected '{value}', found '{self.token()}'")
        self.position += 1

    def parse(self):
        while self.position < len(self.tokens) and self.token() != "module":
            self.error(f"unexpected '{self.token()}' outside a module")
        self.expect("module")
        self.module = self.token()
        self.position += 1
        while self.token() != ";":
            self.position += 1
        self.position += 1
        while self.token() != "endmodule":
            word = self.token()
            if word in ("input", "output", "inout"):
                self.declaration(word)
            elif word == "wire":
                while self.token() != ";":
                    self.position += 1
                self.position += 1
            elif word == "assign":
                self.assign()
            else:
                self.instance()
        self.position += 1
        if self.position != len(self.tokens):
            self.error("more than one module in the netlist")

    def declaration(self, direction):
        self.position += 1
        width = None
        if self.token() == "[":
            high, low = int(self.token(1)), int(self.token(3))
            if self.token(2) != ":" or self.token(4) != "]":
                self.error("cannot read the port range")
            width = (high, low)
            self.position += 5
        while True:
            name = self.token()
            if width is None:
                self.ports[name] = direction
            else:
                step = 1 if width[0] >= width[1] else -1
                for bit in range(width[1], width[0] + step, step):
                    self.ports[f"{name}[{bit}]"] = direction
            self.position += 1
            if self.token() == ";":
                self.position += 1
                return
            self.expect(",")

    def assign(self):
        self.position += 1
        left = self.token()
        self.position += 1
        self.expect("=")
        right = self.token()
        self.position += 1
        self.expect(";")
        self.aliases[left] = right

    def instance(self):
        cell = self.token()
        name = self.token(1)
        if not re.match(r"[A-Za-z_\\]", self.tokens[self.position][0]):
            self.error(f"unexpected '{cell}'")
        self.position += 2
        self.expect("(")
        pins = {}
        while self.token() != ")":
            if self.token() == ",":
                self.position += 1
                continue
            self.expect(".")
            pin = self.token()
            self.position += 1
            self.expect("(")
            nets = []
            while self.token() != ")":
                word = self.token()
                if word in ("{", "}", ","):
                    self.position += 1
                    continue
                if word in ("(", "[", ":", "=", ";"):
                    self.error(f"cannot read the connection of pin {pin} of {name}")
                nets.append(word)
                self.position += 1
            self.position += 1
            pins[pin] = nets
        self.position += 1
        self.expect(";")
        if name in self.instances:
            self.error(f"instance {name} is declared twice")
        self.instances[name] = (cell, pins)

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name


# Sign-off output

def read_instances(path):
    path = require(path)
    lines = path.read_text().splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path}:1: the header is not '{header}'")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"{path}:{number}: {fields[0]} has a total that is not the sum of its parts")
        table[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1], "total": values[3]}
    if not table:
        fail(f"{path}: no instances")
    return table


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    path = require(path)
    activity = {}
    depth = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if depth or text.startswith("foreach"):
            depth += text.count("{") - text.count("}")
            if depth < 0:
                fail(f"{path}:{number}: unbalanced braces")
            continue
        if not text or text.startswith("#"):
            continue
        match = ACTIVITY_LINE.match(text)
        if not match:
            fail(f"{path}:{number}: cannot read '{text[:80]}'")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: cannot read '{text[:80]}'")
    if depth:
        fail(f"{path}: unbalanced braces at the end")
    if not activity:
        fail(f"{path}: no activity")
    return activity


COUNT_FIELDS = {
    "group": ("enable", "bits", "enables", "slots", "low", "toggles", "toggles_low"),
    "port": ("cycles", "enabled", "reads", "writes", "repeats", "discarded"),
    "state": ("pins", "values", "count"),
}


def read_counts(path, level):
    path = require(path)
    counts = {"cycles": None, "group": {}, "port": {}, "state": defaultdict(list)}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "cycles" and len(words) == 2 and words[1].isdigit():
            counts["cycles"] = int(words[1])
            continue
        kind = words[0]
        fields = COUNT_FIELDS.get(kind)
        name_words = {"group": 2, "port": 3, "state": 3}.get(kind)
        if fields is None or len(words) != 1 + name_words + len(fields):
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        values = {}
        for word, field in zip(words[1 + name_words:], fields):
            key, _, value = word.partition("=")
            if key != field:
                fail(f"{path}:{number}: cannot read '{line[:80]}'")
            values[field] = value if field in ("enable", "pins", "values") else int(value) if value.isdigit() else None
            if values[field] is None:
                fail(f"{path}:{number}: cannot read '{line[:80]}'")
        if words[1] != level:
            continue
        key = tuple(words[2:1 + name_words])
        if kind == "state":
            counts["state"][key].append(values)
        else:
            counts[kind][key if kind == "port" else key[0]] = values
    if counts["cycles"] is None:
        fail(f"{path}: no cycle count")
    return counts


# Design model

def strip_index(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def register_name(instance):
    return instance.split("$", 1)[0]


def register_kind(instance):
    return instance.split("$", 1)[1] if "$" in instance else ""


def has_load_enable(instance):
    return re.match(r"_(?:S|AL)?DFF(?:SR)?E_", register_kind(instance)) is not None


class Design:
    def __init__(self, args):
        folder = Path(args.folder)
        self.folder = folder
        self.report = json.loads(require(folder / "report.json").read_text())
        figures = self.report.get("figures", {})
        for key in ("power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw",
                    "macro_power_mw", "workload_ns", "period_ns"):
            if key not in figures:
                fail(f"{folder / 'report.json'}: no figure {key}")
        self.figures = figures
        self.seconds = figures["workload_ns"] * 1e-9
        self.period = figures["period_ns"] * 1e-9
        self.table = read_instances(folder / "power" / "instances.tsv")
        self.activity = read_activity(locate(folder, "activity.tcl", "activity/activity.tcl"))
        self.netlist = Netlist(locate(folder, "final.v", "layout/final.v"))
        self.level = self.netlist.module
        self.cells = read_liberty(args.liberty)
        for path in sorted((folder / "power").glob("*.lib")):
            for name, cell in read_liberty(path, macro=True).items():
                if name not in self.cells:
                    self.cells[name] = cell
        self.blocks = {}
        for item in args.block:
            cell, _, path = item.partition("=")
            if not path:
                fail(f"--block {item}: give CELL=ESTIMATE")
            self.blocks[cell] = json.loads(require(path).read_text())
        self.units = [(label, re.compile(pattern)) for label, _, pattern in (item.partition("=") for item in args.unit)]
        self.counts = read_counts(args.counts, self.level) if args.counts else None
        self.connect()

    # connectivity

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))
        for name, (cell_name, pins) in self.netlist.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                if cell_name in self.blocks:
                    continue
                fail(f"{self.netlist.path}: {name} is a {cell_name}, which no Liberty file describes")
            for pin_name, nets in pins.items():
                pin = cell.pins.get(pin_name)
                if pin is None:
                    fail(f"{self.netlist.path}: {name} connects {pin_name}, which {cell_name} does not have")
                for position, net in enumerate(nets):
                    net = self.netlist.net(net)
                    bit = f"{pin_name}[{len(nets) - 1 - position}]" if len(nets) > 1 else pin_name
                    if pin.direction == "output":
                        self.driver[net] = (name, bit)
                    elif pin.direction == "input":
                        self.loads[net].append((name, bit))
        missing = [name for name in self.table if name not in self.netlist.instances
                   and self.cells.get(self.table[name]["cell"]) is not None and self.cells[self.table[name]["cell"]].outputs]
        if missing:
            fail(f"{self.netlist.path}: {len(missing)} instances of the power table are not in the netlist, "
                 f"for example {missing[0]}")

    def cell(self, instance):
        return self.cells.get(self.netlist.instances[instance][0])

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin)
        return self.netlist.net(nets[0]) if nets and len(nets) == 1 else None

    def net_activity(self, net):
        source = self.driver.get(net)
        if source is None:
            return None
        instance, pin = source
        key = pin if instance == "" else f"{instance}.{pin}"
        if key in self.activity:
            return self.activity[key]
        for load_instance, load_pin in self.loads.get(net, []):
            key = load_pin if load_instance == "" else f"{load_instance}.{load_pin}"
            if key in self.activity:
                return self.activity[key]
        return None

    def logic_inputs(self, instance):
        cell = self.cell(instance)
        return [(pin.name, self.pin_net(instance, pin.name)) for pin in cell.inputs]

    # classes

    def classify(self):
        self.kind = {}
        for name, row in self.table.items():
            cell = self.cells.get(row["cell"])
            if row["cell"] in self.blocks:
                self.kind[name] = "block"
            elif cell is None:
                fail(f"{self.folder / 'power' / 'instances.tsv'}: {name} is a {row['cell']}, which no Liberty file describes")
            elif cell.macro:
                if row["total"] == 0.0 and not any(pin.powers for pin in cell.pins.values()):
                    fail(f"{name} is a {row['cell']}, a block whose power the table leaves out; give --block {row['cell']}=ESTIMATE")
                self.kind[name] = "macro"
            elif cell.sequential:
                self.kind[name] = "sequential"
            else:
                self.kind[name] = "combinational"
        self.clock_cells = self.trace_clock_tree()
        for name in self.clock_cells:
            self.kind[name] = "clock"

    def clock_pin_nets(self):
        nets = {}
        for name, (cell_name, pins) in self.netlist.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                continue
            if cell.sequential or cell.macro or cell.clock_gate:
                for pin in cell.pins.values():
                    if pin.clock and pin.direction == "input" and pin.name in pins:
                        for net in pins[pin.name]:
                            nets.setdefault(self.netlist.net(net), []).append((name, pin.name))
        return nets

    def trace_clock_tree(self):
        tree = set()
        todo = list(self.clock_pin_nets())
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == "":
                continue
            cell = self.cell(source[0])
            if cell.clock_gate:
                tree.add(source[0])
                todo.extend(self.pin_net(source[0], pin.name) for pin in cell.inputs if pin.clock)
            elif cell.buffer_polarity() is not None:
                tree.add(source[0])
                todo.append(self.pin_net(source[0], cell.inputs[0].name))
        return tree

    def totals(self):
        totals = Counter()
        for name, row in self.table.items():
            kind = self.kind[name]
            if kind == "block":
                totals["block"] += self.blocks[row["cell"]]["power_mw"] * 1e-3
            else:
                totals[kind] += row["total"]
        return totals

    def check_totals(self, totals):
        pairs = [("sequential", "sequential_power_mw", totals["sequential"]),
                 ("clock tree", "clock_power_mw", totals["clock"]),
                 ("combinational", "combinational_power_mw", totals["combinational"]),
                 ("macros", "macro_power_mw", totals["macro"] + totals["block"]),
                 ("total", "power_mw", sum(totals.values()))]
        rows = []
        for label, key, value in pairs:
            reported = self.figures[key]
            mw = value * 1e3
            if abs(mw - reported) > TOLERANCE * max(abs(reported), 1e-3):
                fail(f"{label}: {mw:.3f} mW from the power table against {reported:.3f} mW in report.json (more than 1%)")
            rows.append((label, mw, reported))
        return rows


# Registers

def lookup_duty(design, net):
    value = design.net_activity(net)
    return None if value is None else value[1]


def net_root(design, net):
    """The net a chain of buffers and inverters starts from, with the inversion along it."""
    inverted = False
    for _ in range(64):
        source = design.driver.get(net)
        if source is None or source[0] == "":
            break
        cell = design.cell(source[0])
        constant = cell.constant()
        if constant is not None:
            return ("constant", constant != inverted)
        polarity = cell.buffer_polarity()
        if polarity is None:
            break
        inverted ^= polarity
        net = design.pin_net(source[0], cell.inputs[0].name)
    return (net, inverted)


def q_aliases(design, net):
    aliases = {net: False}
    todo = [net]
    while todo:
        current = todo.pop()
        for instance, pin in design.loads.get(current, []):
            if instance == "":
                continue
            cell = design.cell(instance)
            polarity = cell.buffer_polarity() if cell is not None else None
            if polarity is None:
                continue
            output = design.pin_net(instance, cell.outputs[0].name)
            if output not in aliases:
                aliases[output] = aliases[current] ^ polarity
                todo.append(output)
    return aliases


def data_pin(design, instance):
    """The input the next state follows once the pins that never move in the run (scan enable) are held."""
    cell = design.cell(instance)
    if cell.next_state is None:
        return None
    names = [name for name in cell.next_state.names if name in cell.pins]
    still = {}
    for name in names:
        value = design.activity.get(f"{instance}.{name}")
        if value is not None and value[0] == 0.0:
            still[name] = value[1] > 0.5
    for candidate in names:
        free = [name for name in names if name == candidate or name not in still]
        fixed = {name: value for name, value in still.items() if name != candidate}
        if all(cell.next_state({**fixed, **dict(zip(free, values))}) == dict(zip(free, values))[candidate]
               for values in itertools.product((False, True), repeat=len(free))):
            return candidate
    return None


def hold_condition(design, instance):
    """Terms (root net, value) whose conjunction holds the register, or None where the cone is not one.

    The cone from D back to the register's own output is widened one level at a
    time. Logic beyond the limit counts as free inputs, so that the new value of
    an adder or counter does not hide the multiplexer that keeps the old one.
    """
    cell = design.cell(instance)
    outputs = [pin.name for pin in cell.outputs]
    pin = data_pin(design, instance)
    if pin is None or not outputs:
        return None
    aliases = q_aliases(design, design.pin_net(instance, outputs[0]))
    d_net = design.pin_net(instance, pin)
    for limit in range(1, MAX_CONE_DEPTH + 1):
        terms = cone_hold(design, aliases, d_net, limit)
        if terms:
            return terms
    return None


def cone_hold(design, aliases, d_net, limit):
    on_path = {}

    def visit(net, depth):
        if net in aliases:
            return True
        if net in on_path and on_path[net][0] <= depth:
            return on_path[net][1]
        on_path[net] = (depth, False)
        source = design.driver.get(net)
        if depth >= limit or source is None or source[0] == "":
            return False
        driver_cell = design.cell(source[0])
        if driver_cell is None or not driver_cell.logic or len(driver_cell.outputs) != 1:
            return False
        found = False
        for _, input_net in design.logic_inputs(source[0]):
            found = visit(input_net, depth + 1) or found
        on_path[net] = (depth, found)
        return found

    if not visit(d_net, 0):
        return None
    inside = {net for net, (_, found) in on_path.items() if found and net not in aliases}
    leaves = {}
    for net in inside:
        for _, input_net in design.logic_inputs(design.driver[net][0]):
            if input_net not in aliases and input_net not in inside:
                leaves[input_net] = net_root(design, input_net)
    roots = sorted({root for root, _ in leaves.values() if root != "constant"})
    if len(roots) > MAX_ROOTS:
        return None

    def value_of(net, q_value, assignment, memo):
        if net in aliases:
            return q_value != aliases[net]
        if net in memo:
            return memo[net]
        if net in leaves:
            root, inverted = leaves[net]
            result = inverted if root == "constant" else assignment[root] != inverted
        else:
            source = design.driver[net][0]
            values = {name: value_of(input_net, q_value, assignment, memo)
                      for name, input_net in design.logic_inputs(source)}
            result = design.cell(source).outputs[0].function(values)
        memo[net] = result
        return result

    holds = []
    for values in itertools.product((False, True), repeat=len(roots)):
        assignment = dict(zip(roots, values))
        low = value_of(d_net, False, assignment, {})
        high = value_of(d_net, True, assignment, {})
        holds.append((assignment, not low and high))
    held = [assignment for assignment, hold in holds if hold]
    if not held:
        return None
    essential = [root for root in roots if len({assignment[root] for assignment in held}) == 1]
    point = {root: held[0][root] for root in essential}
    for assignment, hold in holds:
        if hold != all(assignment[root] == value for root, value in point.items()):
            return None
    return sorted(point.items())


class Group:
    def __init__(self, name):
        self.name = name
        self.flops = []
        self.enabled = False
        self.unit = None
        self.power = 0.0
        self.clock_part = 0.0
        self.frequency = 0.0
        self.enable_text = ""
        self.share_low = None
        self.source = ""
        self.wasted = 0.0
        self.enables = 1
        self.label = None
        self.toggles = 0
        self.toggles_low = 0
        self.leaf_power = 0.0
        self.saving_flops = 0.0
        self.saving_leaves = 0.0
        self.gates = 0
        self.gate_cost = 0.0
        self.net_saving = 0.0


def unit_of(design, name, register=True):
    for label, pattern in design.units:
        if pattern.search(name):
            return label
    if "." in name or not register:
        head = strip_index(name.split(".", 1)[0])
        return re.sub(r"\d+$", "*", head)
    return "top-level registers"


def idle_energies(design, registers):
    """Energy a cycle of a register whose data pins never move, by cell."""
    samples = defaultdict(list)
    for instance in registers:
        cell = design.cell(instance)
        clocks = [pin.name for pin in cell.inputs if pin.clock]
        if not clocks:
            continue
        clock = design.activity.get(f"{instance}.{clocks[0]}")
        if not clock or clock[0] == 0:
            continue
        quiet = all(design.activity.get(f"{instance}.{pin}", (1.0,))[0] == 0.0
                    for pin in [p.name for p in cell.outputs] + [data_pin(design, instance) or "D"])
        if quiet:
            samples[cell.name].append(design.table[instance]["internal"] / (clock[0] / 2))
    energies = {name: statistics.median(values) for name, values in samples.items()}
    if not energies:
        fail("no register with still data pins, so the clock share of a register cannot be measured")
    fallback = statistics.median([value for values in samples.values() for value in values])
    return energies, fallback


def build_groups(design):
    registers = [name for name in design.table if design.kind[name] == "sequential"]
    energies, fallback = idle_energies(design, registers)
    design.idle_energy = energies
    groups = {}
    for instance in registers:
        name = strip_index(register_name(instance))
        group = groups.setdefault(name, Group(name))
        group.flops.append(instance)
        group.enabled = group.enabled or has_load_enable(instance)
        cell = design.cell(instance)
        clocks = [pin.name for pin in cell.inputs if pin.clock]
        clock = design.activity.get(f"{instance}.{clocks[0]}", (0.0, 0.0)) if clocks else (0.0, 0.0)
        row = design.table[instance]
        energy = energies.get(cell.name, fallback)
        group.power += row["total"]
        group.clock_part += min(energy * clock[0] / 2, row["internal"])
        group.frequency = max(group.frequency, clock[0] / 2)
    for group in groups.values():
        group.unit = unit_of(design, group.name)
        describe_enable(design, group)
    return groups


def root_text(design, root):
    source = design.driver.get(root)
    if source is None:
        return root
    if source[0] == "":
        return source[1]
    if design.kind.get(source[0]) == "sequential":
        return register_name(source[0])
    return root


def describe_enable(design, group):
    probe = design.counts["group"].get(group.name) if design.counts else None
    if probe:
        group.label = probe["enable"]
        group.toggles = probe["toggles"]
        group.toggles_low = probe["toggles_low"]
    if group.enabled:
        shares = []
        exact = True
        terms_seen = set()
        for instance in group.flops:
            if not has_load_enable(instance):
                continue
            terms = hold_condition(design, instance)
            if terms is None:
                shares = None
                break
            terms_seen.add(tuple(terms))
            probabilities = []
            for root, value in terms:
                duty = lookup_duty(design, root)
                if duty is None:
                    shares = None
                    break
                probabilities.append(duty if value else 1 - duty)
            if shares is None:
                break
            exact = exact and len(terms) == 1
            shares.append(max(0.0, 1 - sum(1 - p for p in probabilities)))
        if shares:
            roots = sorted({("!" if value else "") + root_text(design, root) for terms in terms_seen for root, value in terms})
            group.enables = len(terms_seen)
            group.enable_text = roots[0] if len(roots) == 1 else f"{len(roots)} nets, {len(terms_seen)} enables"
            group.share_low = sum(shares) / len(shares) * sum(1 for f in group.flops if has_load_enable(f)) / len(group.flops)
            group.source = "netlist" if exact else "netlist, bound"
            if exact or not probe:
                return
        if probe:
            group.enable_text = probe["enable"]
            group.share_low = probe["low"] / probe["slots"]
            group.enables = probe["enables"]
            group.source = "probe"
            return
        group.enable_text = "not traced"
        return
    if probe:
        group.enable_text = probe["enable"]
        group.share_low = probe["low"] / probe["slots"]
        group.enables = probe["enables"]
        group.wasted = probe["toggles_low"] / probe["toggles"] if probe["toggles"] else 0.0
        group.source = "probe"


# Clock tree leaves

def leaf_buffers(design):
    sinks = defaultdict(list)
    for net, pins in design.clock_pin_nets().items():
        source = design.driver.get(net)
        if source and source[0] in design.clock_cells:
            sinks[source[0]].extend(instance for instance, _ in pins)
    return sinks


# Combinational cones

def topological_logic(design):
    cells = [name for name in design.netlist.instances if design.kind.get(name) == "combinational"
             and design.cell(name) is not None and design.cell(name).logic]
    members = set(cells)
    indegree = {}
    users = defaultdict(list)
    for name in cells:
        count = 0
        for _, net in design.logic_inputs(name):
            source = design.driver.get(net)
            if source and source[0] in members:
                count += 1
                users[source[0]].append(name)
        indegree[name] = count
    order = [name for name in cells if indegree[name] == 0]
    position = 0
    while position < len(order):
        for user in users[order[position]]:
            indegree[user] -= 1
            if indegree[user] == 0:
                order.append(user)
        position += 1
    return order, members


def source_key(design, instance, pin):
    if instance == "":
        return f"port {strip_index(pin)}"
    kind = design.kind.get(instance)
    if kind == "sequential":
        return strip_index(register_name(instance))
    if kind in ("macro", "block"):
        return f"macro {instance}"
    return None


def supports(design, order, members):
    interned = {}
    support = {}
    for name in order:
        found = set()
        for _, net in design.logic_inputs(name):
            source = design.driver.get(net)
            if source is None:
                continue
            if source[0] in members:
                found |= support.get(source[0], frozenset())
            else:
                key = source_key(design, source[0], source[1])
                if key:
                    found.add(key)
        key = frozenset(found)
        support[name] = interned.setdefault(key, key)
    return support


def sink_units(design, order, members, groups):
    register_unit = {}
    for group in groups.values():
        for instance in group.flops:
            register_unit[instance] = group.unit
    sinks = {}
    for name in reversed(order):
        found = set()
        for pin in design.cell(name).outputs:
            net = design.pin_net(name, pin.name)
            for instance, _ in design.loads.get(net, []):
                if instance in members:
                    found |= sinks.get(instance, set())
                elif instance in register_unit:
                    found.add(register_unit[instance])
                elif design.kind.get(instance) in ("macro", "block"):
                    found.add(unit_of(design, instance, register=False))
        sinks[name] = found
    return sinks


# Estimate

class Estimate:
    def __init__(self, design, args):
        self.design = design
        self.args = args
        design.classify()
        self.totals = design.totals()
        self.checks = design.check_totals(self.totals)
        self.cycles = design.seconds / design.period
        if design.counts and abs(design.counts["cycles"] - self.cycles) > 0.005 * self.cycles:
            fail(f"the probe ran {design.counts['cycles']} cycles, the sign-off workload {self.cycles:.0f}")
        self.groups = build_groups(design)
        self.leaves = leaf_buffers(design)
        self.gate_energy()
        self.gating()
        self.order, self.members = topological_logic(design)
        self.support = supports(design, self.order, self.members)
        self.isolation()
        self.srams()
        self.units()
        self.blocks()

    # a gate against a register, from the kit's Liberty

    def gate_energy(self):
        cells = self.design.cells
        gate = cells.get(self.args.gate_cell)
        flop = cells.get(self.args.flop_cell)
        if gate is None or flop is None:
            fail(f"the Liberty has no {self.args.gate_cell} or no {self.args.flop_cell}")
        slew = self.args.slew_ns
        flop_clock = [pin for pin in flop.inputs if pin.clock][0]
        flop_output = flop.outputs[0]
        gate_clock = [pin for pin in gate.inputs if pin.clock][0]
        gate_output = gate.outputs[0]
        load = self.args.flops_per_gate * flop_clock.capacitance
        state = {}
        for item in self.args.mode_pin:
            name, _, value = item.partition("=")
            state[name] = value == "1"
        self.flop_pin_pj = pin_energy(flop_clock, slew, 0.0, state=state)
        self.flop_output_pj = pin_energy(flop_output, slew, self.args.output_load_pf, related=flop_clock.name, state=state)
        self.gate_pin_pj = pin_energy(gate_clock, slew, 0.0, state=state)
        self.gate_output_pj = pin_energy(gate_output, slew, load, related=gate_clock.name, state=state)
        self.gate_load_pf = load

    # A gate is charged as if it clocked every cycle, because the power check
    # charges an output's clock-related energy at each edge of the clock.
    def gate_power(self, frequency):
        return (self.gate_pin_pj + self.gate_output_pj) * 1e-12 * frequency

    def gating(self):
        leaf_of = {}
        for leaf, sinks in self.leaves.items():
            for sink in sinks:
                leaf_of[sink] = leaf
        for group in self.groups.values():
            for instance in group.flops:
                leaf = leaf_of.get(instance)
                if leaf:
                    group.leaf_power += self.design.table[leaf]["total"] / len(self.leaves[leaf])
            if group.share_low is None:
                continue
            # Toggles that the probe saw while the candidate enable was low are data power that a gate stops too.
            data_part = group.power - group.clock_part
            group.saving_flops = group.share_low * group.clock_part + group.wasted * data_part
            group.saving_leaves = group.share_low * group.leaf_power
            per_enable = math.ceil(len(group.flops) / group.enables)
            group.gates = group.enables * math.ceil(per_enable / self.args.flops_per_gate)
            group.gate_cost = group.gates * self.gate_power(group.frequency)
            group.net_saving = group.saving_flops + group.saving_leaves - group.gate_cost
        self.gated = sorted((g for g in self.groups.values() if g.net_saving * 1e3 >= self.args.min_saving_mw),
                            key=lambda g: -g.net_saving)
        self.gating_saving = sum(g.net_saving for g in self.gated)
        self.leaf_total = sum(self.design.table[leaf]["total"] for leaf in self.leaves)
        self.leaf_gated = sum(g.leaf_power for g in self.gated)
        self.leaf_saving = sum(g.saving_leaves for g in self.gated)

    def isolation(self):
        cones = defaultdict(lambda: {"cells": 0, "power": 0.0})
        for name in self.order:
            keys = self.support[name]
            if not keys:
                continue
            labels = set()
            for key in keys:
                group = self.groups.get(key)
                if group is None or group.label is None or group.enabled:
                    labels = None
                    break
                labels.add(group.label)
            if not labels or len(labels) != 1:
                continue
            cone = cones[(next(iter(labels)), keys)]
            cone["cells"] += 1
            cone["power"] += self.design.table[name]["total"]
        merged = {}
        for (label, keys), cone in cones.items():
            toggles = sum(self.groups[key].toggles for key in keys)
            toggles_low = sum(self.groups[key].toggles_low for key in keys)
            wasted = toggles_low / toggles if toggles else 0.0
            row = merged.setdefault(label, {"label": label, "registers": set(), "cells": 0, "power": 0.0, "saving": 0.0})
            row["registers"] |= keys
            row["cells"] += cone["cells"]
            row["power"] += cone["power"]
            row["saving"] += cone["power"] * wasted
        self.cones = []
        for row in merged.values():
            row["registers"] = sorted(row["registers"])
            row["wasted"] = row["saving"] / row["power"] if row["power"] else 0.0
            row["share_low"] = self.groups[row["registers"][0]].share_low
            self.cones.append(row)
        self.cones.sort(key=lambda cone: -cone["power"])
        self.isolation_saving = sum(cone["saving"] for cone in self.cones)

    def srams(self):
        self.ports = []
        self.sram_saving = 0.0
        if not self.design.counts:
            return
        for (macro, letter), port in sorted(self.design.counts["port"].items()):
            if macro not in self.design.table:
                fail(f"the probe counts a port of {macro}, which the power table does not have")
            cell = self.design.cells[self.design.table[macro]["cell"]]
            states = self.design.counts["state"].get((macro, letter), [])
            if not states:
                fail(f"the probe gives no pin states for port {letter} of {macro}")
            pins = states[0]["pins"].split(",")
            clock = self.port_clock(cell, pins)

            def energy(values):
                assignment = dict(zip(pins, (value == "1" for value in values)))
                return self.state_energy(clock, assignment)

            model = sum(state["count"] * energy(state["values"]) for state in states) * 1e-12 / self.design.seconds
            read_pj = energy("101")
            idle_pj = energy("001")
            useless = port["repeats"] + port["discarded"]
            saving = useless * (read_pj - idle_pj) * 1e-12 / self.design.seconds
            enable_pin = pins[0]
            duty = self.design.activity.get(f"{macro}.{enable_pin}", (None, None))[1]
            self.ports.append({"macro": macro, "port": letter, "cycles": port["cycles"], "enabled": port["enabled"],
                               "reads": port["reads"], "writes": port["writes"], "repeats": port["repeats"],
                               "discarded": port["discarded"], "useless": useless, "duty": duty, "model": model,
                               "read_pj": read_pj, "idle_pj": idle_pj, "saving": saving,
                               "macro_power": self.design.table[macro]["total"]})
            self.sram_saving += saving
        for macro in {port["macro"] for port in self.ports}:
            ports = [port for port in self.ports if port["macro"] == macro]
            model = sum(port["model"] for port in ports)
            scale = ports[0]["macro_power"] / model if model else 1.0
            for port in ports:
                port["scaled_saving"] = port["saving"] * scale
        self.sram_saving = sum(port["scaled_saving"] for port in self.ports)

    @staticmethod
    def port_clock(cell, pins):
        for pin in cell.pins.values():
            if pin.clock and any(power["when"] and set(pins) >= set(Function(power["when"]).names)
                                 for power in pin.powers):
                return pin
        fail(f"{cell.name} has no clock pin whose power depends on {','.join(pins)}")

    @staticmethod
    def state_energy(pin, assignment):
        total = 0.0
        for power in pin.powers:
            if not power["when"]:
                continue
            when = Function(power["when"])
            if set(when.names) <= set(assignment) and when(assignment):
                for table in power["tables"].values():
                    total += table_value(table, 0.0, 0.0)
        return total

    def units(self):
        design = self.design
        rows = defaultdict(lambda: Counter())
        register_unit = {}
        for group in self.groups.values():
            rows[group.unit]["registers"] += group.power
            for instance in group.flops:
                register_unit[instance] = group.unit
        for name, row in design.table.items():
            kind = design.kind[name]
            if kind == "macro":
                rows[unit_of(design, name, register=False)]["macros"] += row["total"]
            elif kind == "block":
                rows[unit_of(design, name, register=False)]["macros"] += design.blocks[row["cell"]]["power_mw"] * 1e-3
        for leaf, sinks in self.leaves.items():
            share = design.table[leaf]["total"] / len(sinks)
            for sink in sinks:
                rows[register_unit.get(sink, unit_of(design, sink))]["clock leaves"] += share
        trunk = sum(design.table[name]["total"] for name in design.clock_cells if name not in self.leaves)
        rows["clock tree above the leaves"]["clock"] += trunk
        sinks = sink_units(design, self.order, self.members, self.groups)
        for name, row in design.table.items():
            if design.kind[name] != "combinational":
                continue
            targets = sinks.get(name)
            if not targets and name in self.support:
                targets = {self.groups[key].unit for key in self.support[name] if key in self.groups}
            if not targets:
                rows["other cells"]["logic"] += row["total"]
                continue
            for target in targets:
                rows[target]["logic"] += row["total"] / len(targets)
        self.unit_rows = rows

    def blocks(self):
        self.block_rows = []
        for name, row in self.design.table.items():
            if self.design.kind[name] == "block":
                block = self.design.blocks[row["cell"]]
                if "combinations_mw" not in block or "combinations_without_leaves_mw" not in block:
                    fail(f"the estimate of {row['cell']} has no combinations of measures")
                self.block_rows.append((name, row["cell"], block))

    # Every combination of the measures, each block at its estimate with the same measures. The
    # second figure leaves out the leaf buffers that gates would stop, the least certain part.
    def combinations(self):
        power = self.design.figures["power_mw"]
        own = {"gating": self.gating_saving * 1e3, "SRAM": self.sram_saving * 1e3, "isolation": self.isolation_saving * 1e3}
        rows = {}
        for size in range(len(own) + 1):
            for chosen in itertools.combinations(own, size):
                key = "+".join(chosen) or "none"
                value = power - sum(own[name] for name in chosen)
                without = value + (self.leaf_saving * 1e3 if "gating" in chosen else 0.0)
                blocks = 0.0
                for _, _, block in self.block_rows:
                    blocks += block["combinations_mw"][key]
                    value += block["combinations_mw"][key] - block["power_mw"]
                    without += block["combinations_without_leaves_mw"][key] - block["power_mw"]
                rows[key] = {"estimate_mw": value, "without_leaves_mw": without, "blocks_mw": blocks}
        return own, rows

    # output

    def summary(self):
        power = self.design.figures["power_mw"]
        own, combinations = self.combinations()
        measures = []
        if self.block_rows:
            saving = sum(block["power_mw"] - block["combinations_mw"]["gating+SRAM+isolation"] for _, _, block in self.block_rows)
            measures.append((f"{len(self.block_rows)} {self.block_rows[0][1]} with every measure", saving))
        measures += [("clock gating", own["gating"]), ("SRAM enables", own["SRAM"]), ("operand isolation", own["isolation"])]
        estimate = combinations["gating+SRAM+isolation"]["estimate_mw"]
        return power, measures, estimate, combinations

    def write(self, out):
        out.mkdir(parents=True, exist_ok=True)
        power, measures, estimate, combinations = self.summary()
        text = []
        design = self.design
        text.append(f"Power estimate of {design.level} from {design.folder}")
        text.append(f"workload {design.figures['workload_ns']:.2f} ns, {self.cycles:.0f} cycles of {design.figures['period_ns']} ns"
                    + (f", probe {design.counts['cycles']} cycles" if design.counts else ", no probe counts"))
        text.append("")
        text.append("By part (mW), the power table against report.json")
        text.append(table(["part", "power table", "report.json"], [[a, f"{b:.3f}", f"{c:.3f}"] for a, b, c in self.checks]))
        if self.block_rows:
            sram = self.totals["macro"] * 1e3
            text.append(f"macros: SRAM {sram:.3f} mW, {len(self.block_rows)} blocks "
                        f"{sum(block['power_mw'] for _, _, block in self.block_rows):.3f} mW")
        text.append("")
        text.append("By unit (mW); logic goes to the units whose registers it feeds, leaf buffers to their registers")
        rows = []
        for unit, row in sorted(self.unit_rows.items(), key=lambda item: -sum(item[1].values())):
            rows.append([unit] + [f"{row[key] * 1e3:.3f}" for key in ("registers", "clock leaves", "logic", "macros", "clock")]
                        + [f"{sum(row.values()) * 1e3:.3f}"])
        text.append(table(["unit", "registers", "clock leaves", "logic", "SRAM and blocks", "clock trunk", "total"], rows))
        text.append("")
        text.append("Register groups (mW); share low is the share of workload cycles with the enable low")
        rows = []
        for group in sorted(self.groups.values(), key=lambda g: -g.power):
            rows.append([group.name, group.unit, str(len(group.flops)), f"{group.power * 1e3:.3f}",
                         f"{group.clock_part * 1e3:.3f}", "yes" if group.enabled else "no", group.enable_text or "-",
                         percent(group.share_low), group.source or "-", percent(group.wasted) if group.source == "probe" else "-",
                         f"{group.net_saving * 1e3:.3f}" if group.share_low is not None else "-"])
        text.append(table(["group", "unit", "flops", "mW", "clock part", "load enable", "enable", "share low", "from",
                           "wasted toggles", "gating saving"], rows))
        text.append(f"sum of the groups {sum(g.power for g in self.groups.values()) * 1e3:.3f} mW, "
                    f"clock tree {self.totals['clock'] * 1e3:.3f} mW, combinational {self.totals['combinational'] * 1e3:.3f} mW, "
                    f"macros {(self.totals['macro'] + self.totals['block']) * 1e3:.3f} mW, "
                    f"total {sum(self.totals.values()) * 1e3:.3f} mW")
        text.append("")
        text.append("Idle register energy a cycle, from registers whose data pins never move (fJ)")
        text.append(table(["cell", "fJ"], [[name, f"{value * 1e15:.2f}"] for name, value in sorted(design.idle_energy.items())]))
        text.append("")
        text.append(f"Gate and register from the Liberty at {self.args.slew_ns} ns clock slew (fJ a cycle)")
        text.append(table(["item", "fJ", "uW at the clock"], [
            [f"{self.args.flop_cell} clock pin", f"{self.flop_pin_pj * 1e3:.2f}", f"{self.flop_pin_pj / self.design.period * 1e-6:.2f}"],
            [f"{self.args.flop_cell} output, clock-related, {self.args.output_load_pf} pF",
             f"{self.flop_output_pj * 1e3:.2f}", f"{self.flop_output_pj / self.design.period * 1e-6:.2f}"],
            [f"{self.args.gate_cell} clock pin", f"{self.gate_pin_pj * 1e3:.2f}", f"{self.gate_pin_pj / self.design.period * 1e-6:.2f}"],
            [f"{self.args.gate_cell} gated clock, {self.gate_load_pf:.4f} pF", f"{self.gate_output_pj * 1e3:.2f}",
             f"{self.gate_output_pj / self.design.period * 1e-6:.2f}"]]))
        text.append("")
        text.append(f"Clock gating, estimate (mW); a gate for each enable and each {self.args.flops_per_gate} registers")
        rows = [[g.name, str(len(g.flops)), f"{g.power * 1e3:.3f}", g.enable_text, percent(g.share_low),
                 f"{g.saving_flops * 1e3:.3f}", f"{g.saving_leaves * 1e3:.3f}", str(g.gates), f"{g.gate_cost * 1e3:.3f}",
                 f"{g.net_saving * 1e3:.3f}"] for g in self.gated]
        text.append(table(["group", "flops", "mW", "enable", "share low", "registers", "leaf buffers", "gates", "gate cost",
                           "saving"], rows))
        text.append(f"clock gating saves {self.gating_saving * 1e3:.3f} mW with {sum(g.gates for g in self.gated)} gates")
        text.append(f"clock tree {self.totals['clock'] * 1e3:.3f} mW, of which leaf buffers {self.leaf_total * 1e3:.3f} mW "
                    f"({len(self.leaves)} buffers), {self.leaf_gated * 1e3:.3f} mW of them at gated registers, "
                    f"{self.leaf_saving * 1e3:.3f} mW stopped")
        text.append("")
        text.append("SRAM ports, estimate (mW); useless accesses repeat the last read's address or are discarded")
        rows = [[p["macro"], p["port"], percent(p["enabled"] / p["cycles"]), percent(p["duty"]), str(p["reads"]),
                 str(p["writes"]), str(p["useless"]), percent(p["useless"] / p["cycles"]),
                 f"{p['read_pj']:.2f}", f"{p['model']*1e3:.3f}", f"{p['macro_power'] * 1e3:.3f}",
                 f"{p['scaled_saving'] * 1e3:.3f}"] for p in self.ports]
        text.append(table(["macro", "port", "enable high", "enable duty", "reads", "writes", "useless", "useless share",
                           "read pJ", "port model mW", "macro mW", "saving"], rows))
        text.append("A useless read saves the read energy less the energy of a disabled cycle, scaled by the macro's "
                    "power in the table against the model of its ports.")
        macros = sorted({p["macro"] for p in self.ports})
        text.append(f"SRAM enables save {self.sram_saving * 1e3:.3f} mW; the ports' Liberty energies with the probe's counts "
                    f"give {sum(p['model'] for p in self.ports) * 1e3:.3f} mW against "
                    f"{sum(self.design.table[m]['total'] for m in macros) * 1e3:.3f} mW of these macros in the power table")
        text.append("")
        text.append("Operand isolation, estimate (mW): logic fed only by registers of one candidate enable")
        rows = [[c["label"], " ".join(c["registers"]), str(c["cells"]), f"{c['power'] * 1e3:.3f}", percent(c["share_low"]),
                 percent(c["wasted"]), f"{c['saving'] * 1e3:.3f}"] for c in self.cones]
        text.append(table(["enable", "registers", "cells", "mW", "share low", "wasted toggles", "saving"], rows))
        text.append(f"operand isolation saves {self.isolation_saving * 1e3:.3f} mW")
        text.append("")
        text.append("Measures, estimate (mW)")
        rows = []
        running = power
        for label, value in measures:
            running -= value
            rows.append([label, f"{value:.3f}", f"{running:.3f}"])
        text.append(table(["measure", "saving", "power after it"], rows))
        text.append("")
        text.append("Combinations of measures, estimate (mW)" + (", the blocks with the same measures" if self.block_rows else ""))
        rows = []
        for key, row in combinations.items():
            cells = [key, f"{row['estimate_mw']:.3f}", f"{row['without_leaves_mw']:.3f}"]
            if self.block_rows:
                cells.insert(1, f"{row['blocks_mw'] / len(self.block_rows):.3f}")
            if self.args.target_mw is not None:
                cells.append("yes" if row["estimate_mw"] <= self.args.target_mw else "no")
                cells.append("yes" if row["without_leaves_mw"] <= self.args.target_mw else "no")
            rows.append(cells)
        header = ["measures", "level", "without leaf buffers"]
        if self.block_rows:
            header.insert(1, f"each {self.block_rows[0][1]}")
        if self.args.target_mw is not None:
            header += [f"at most {self.args.target_mw}", "without leaf buffers"]
        text.append(table(header, rows))
        line = f"{power:.3f} mW at sign-off, {estimate:.3f} mW with every measure ({(power - estimate) / power * 100:.1f}% less)"
        if self.args.target_mw is not None:
            line += f"; the target is {self.args.target_mw} mW, " + ("reached" if estimate <= self.args.target_mw else "not reached")
        text.append(line)
        report = "\n".join(text) + "\n"
        (out / "estimate.txt").write_text(report)
        columns = ["group", "unit", "flops", "mw", "clock_part_mw", "load_enable", "enable", "share_low", "from",
                   "wasted_toggles", "saving_registers_mw", "saving_leaves_mw", "gates", "gate_cost_mw", "saving_mw"]
        lines = ["\t".join(columns)]
        for g in sorted(self.groups.values(), key=lambda g: -g.power):
            lines.append("\t".join([g.name, g.unit, str(len(g.flops)), f"{g.power * 1e3:.6f}", f"{g.clock_part * 1e3:.6f}",
                                    "yes" if g.enabled else "no", g.enable_text or "", "" if g.share_low is None else f"{g.share_low:.6f}",
                                    g.source, f"{g.wasted:.6f}", f"{g.saving_flops * 1e3:.6f}", f"{g.saving_leaves * 1e3:.6f}",
                                    str(g.gates), f"{g.gate_cost * 1e3:.6f}", f"{g.net_saving * 1e3:.6f}"]))
        (out / "groups.tsv").write_text("\n".join(lines) + "\n")
        summary = {"level": design.level, "power_mw": power, "estimate_mw": estimate, "target_mw": self.args.target_mw,
                   "combinations_mw": {key: row["estimate_mw"] for key, row in combinations.items()},
                   "combinations_without_leaves_mw": {key: row["without_leaves_mw"] for key, row in combinations.items()},
                   "measures_mw": dict(measures), "parts_mw": {label: value for label, value, _ in self.checks},
                   "sram_mw": self.totals["macro"] * 1e3, "blocks_mw": self.totals["block"] * 1e3,
                   "clock_leaves_mw": self.leaf_total * 1e3, "clock_leaves_gated_mw": self.leaf_gated * 1e3,
                   "clock_leaves_saving_mw": self.leaf_saving * 1e3, "gates": sum(g.gates for g in self.gated),
                   "gate_uw": self.gate_power(1 / design.period) * 1e6,
                   "flop_idle_fj": {name: value * 1e15 for name, value in design.idle_energy.items()},
                   "liberty_fj": {"flop_clock_pin": self.flop_pin_pj * 1e3, "flop_output": self.flop_output_pj * 1e3,
                                  "gate_clock_pin": self.gate_pin_pj * 1e3, "gate_output": self.gate_output_pj * 1e3},
                   "units_mw": {unit: {key: value * 1e3 for key, value in row.items()} for unit, row in self.unit_rows.items()},
                   "ports": self.ports, "cones": self.cones}
        (out / "estimate.json").write_text(json.dumps(summary, indent=1) + "\n")
        return report


def percent(value):
    return "-" if value is None else f"{value * 100:.1f}%"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off output of one level: report.json, activity.tcl, final.v, power/")
    parser.add_argument("--liberty", required=True, help="the kit's standard-cell Liberty of the power corner")
    parser.add_argument("--counts", help="counts of the workload probe")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=ESTIMATE",
                        help="estimate.json of a hardened block that this level instantiates")
    parser.add_argument("--unit", action="append", default=[], metavar="LABEL=REGEX",
                        help="unit of the registers and macros whose names match, before the hierarchy")
    parser.add_argument("--target-mw", type=float)
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--flop-cell", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--flops-per-gate", type=int, default=32)
    parser.add_argument("--mode-pin", action="append", default=["SCE=0"], metavar="PIN=VALUE",
                        help="a pin that keeps one value in the power mode, for the Liberty figures of gate and register")
    parser.add_argument("--slew-ns", type=float, default=0.0966)
    parser.add_argument("--output-load-pf", type=float, default=0.005)
    parser.add_argument("--min-saving-mw", type=float, default=0.01)
    parser.add_argument("--out", required=True, help="folder for estimate.txt, groups.tsv and estimate.json")
    args = parser.parse_args()
    try:
        estimate = Estimate(Design(args), args)
        sys.stdout.write(estimate.write(Path(args.out)))
    except EstimateError as error:
        sys.stderr.write(f"power_estimate: {error}\n")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
