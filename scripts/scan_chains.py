#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist, write a shift testbench and judge its run."""

import argparse
import json
import re
import sys

PATTERN = "01101001"
FLUSH_MARGIN = 4
GAP_MARGIN = 8
PATTERN_MARGIN = 16
MAX_LISTED = 5


class Failure(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = False
        self.scan = False
        self.clock_gate = False
        self.clock_pin = None
        self.scan_in = None
        self.state = {}

    def inputs(self):
        return [pin for pin, info in self.pins.items() if info["direction"] == "input"]

    def outputs(self):
        return [pin for pin, info in self.pins.items() if info["direction"] == "output"]

    def buffer_parity(self):
        """0 for a buffer, 1 for an inverter, None for anything else."""
        if self.sequential or self.clock_gate or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        source = self.inputs()[0]
        function = re.sub(r"[ ()]", "", self.pins[self.outputs()[0]].get("function", ""))
        if function == source:
            return 0
        if function in ("!" + source, source + "'"):
            return 1
        return None


def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?[^{]*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                opened = group.match(line)
                if opened:
                    kind, name = opened.groups()
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif kind == "pin" and cell is not None:
                        in_test = "test_cell" in stack
                        pin = (name, in_test)
                        if not in_test:
                            cell.pins.setdefault(name, {"direction": None})
                    elif kind in ("ff", "latch") and cell is not None:
                        if "test_cell" not in stack:
                            cell.sequential = True
                            names = [part.strip() for part in name.split(",")]
                            cell.state = {names[0]: 0}
                            if len(names) > 1:
                                cell.state[names[1]] = 1
                    elif kind == "test_cell" and cell is not None:
                        cell.scan = True
                    line = line[opened.end():]
                stack.extend(["group"] * line.count("{"))
                setting = attribute.match(line)
                if setting and cell is not None:
                    key, value = setting.group(1), setting.group(2).strip()
                    if key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif pin is not None and stack and stack[-1] == "pin":
                        name, in_test = pin
                        if in_test:
                            if key == "signal_type" and value == "test_scan_in":
                                cell.scan_in = name
                        elif key in ("direction", "function"):
                            cell.pins[name][key] = value
                        elif key == "clock" and value == "true":
                            cell.clock_pin = name
                    elif key == "clocked_on" and stack and stack[-1] in ("ff", "latch") \
                            and "test_cell" not in stack:
                        cell.clock_pin = cell.clock_pin or value.strip("!'() ")
                closes = line.count("}")
                for _ in range(closes):
                    if stack:
                        kind = stack.pop()
                        if kind == "cell" and len(stack) == 1:
                            cell = None
                        elif kind == "pin":
                            pin = None
    if not cells:
        raise Failure("no cells in " + " ".join(paths))
    return cells


# structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text, path):
        self.items = tokens(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise Failure(f"{self.path}: expected {expected or 'more text'} at token {self.position}, found {item}")
        self.position += 1
        return item

    def name(self, item):
        """An escaped name that is a plain identifier is that identifier."""
        if item.startswith("\\") and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", item[1:]):
            return item[1:]
        return item

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name(self.take()))
        if self.peek() == "(":
            self.take("(")
            direction = bits = None
            while self.peek() != ")":
                if self.peek() == "[":
                    bits = self.range()
                    continue
                item = self.take()
                if item in ("input", "output", "inout"):
                    direction, bits = item, None
                elif re.match(r"[A-Za-z_\\]", item) and item not in ("wire", "logic", "reg", "signed"):
                    name = self.name(item)
                    module.ports.append(name)
                    if direction:
                        module.directions[name] = direction
                    if bits:
                        module.widths[name] = bits
            self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, item)
            elif item == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise Failure(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module, item)

    def declaration(self, module, kind):
        bits = self.range()
        while True:
            name = self.name(self.take())
            if bits:
                module.widths[name] = bits
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        item = self.take()
        if "'" in item:
            base = item.split("'")[1].lower().lstrip("s")
            digits = item.split("'")[1][1:].replace("_", "")
            size = int(item.split("'")[0] or 32)
            radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base[0]]
            if re.search("[xXzZ]", digits):
                return [f"1'b{digits[-1].lower()}"] * size
            value = int(digits, radix)
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(size))]
        name = self.name(item)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                item = self.take()
                depth += item == "("
                depth -= item == ")"
                if depth == 0:
                    break
        name = self.take().lstrip("\\")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.name(self.take())
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def port_bits(module, port):
    if port in module.widths:
        high, low = module.widths[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]
    return [port]


# chain tracing

class Design:
    def __init__(self, module, cells, blocks, scan_out):
        self.module = module
        self.scan_out = scan_out
        self.cells = cells
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        self.pin_nets = {}
        self.kinds = {}
        for cell, name, pins in module.instances:
            self.kinds[name] = cell
            library = cells.get(cell)
            block = blocks.get(cell)
            for pin, bits in pins.items():
                width = len(bits)
                for position, net in enumerate(bits):
                    pin_bit = pin if width == 1 and (library or not block or pin not in block["buses"]) \
                        else f"{pin}[{width - 1 - position}]"
                    self.pin_nets[(name, pin_bit)] = net
                    direction = None
                    if library and pin in library.pins:
                        direction = library.pins[pin]["direction"]
                    elif block:
                        direction = block["directions"].get(pin)
                    if direction == "output":
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("=", target))
            self.drivers[target] = ("=", source)
        self.output_ports = {}
        self.input_ports = {}
        for port in module.ports:
            for bit in port_bits(module, port):
                if module.directions.get(port) == "output":
                    self.output_ports[bit] = bit
                elif module.directions.get(port) == "input":
                    self.input_ports[bit] = bit

    def cell(self, instance):
        return self.cells.get(self.kinds.get(instance))

    def net(self, instance, pin):
        return self.pin_nets.get((instance, pin))

    def forward(self, start, parity):
        """Every shift input and scan port reached from a net through buffers and inverters."""
        sinks = []
        seen = set()
        pending = [(start, parity)]
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.output_ports.get(net, "").startswith(self.scan_out + "["):
                sinks.append(("port", net, parity))
            for instance, pin in self.loads.get(net, []):
                if instance == "=":
                    pending.append((pin, parity))
                    continue
                cell = self.cell(instance)
                block = self.blocks.get(self.kinds[instance])
                if cell is not None:
                    flip = cell.buffer_parity()
                    if flip is not None:
                        output = self.net(instance, cell.outputs()[0])
                        if output is not None:
                            pending.append((output, parity ^ flip))
                    elif cell.scan and pin == cell.scan_in:
                        sinks.append(("register", instance, parity))
                elif block is not None:
                    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                    if match and match.group(1) == block["scan_in"]:
                        sinks.append(("block", (instance, int(match.group(2))), parity))
        return sinks

    def clock_of(self, net):
        """The input port behind a clock net, through buffers, inverters and clock gates."""
        for _ in range(1000):
            if net in self.input_ports:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "=":
                net = pin
                continue
            cell = self.cell(instance)
            if cell is None:
                return None
            if cell.buffer_parity() is not None:
                net = self.net(instance, cell.inputs()[0])
            elif cell.clock_gate and cell.clock_pin:
                net = self.net(instance, cell.clock_pin)
            else:
                return None
        return None


def trace(design, scan_in, scan_out, chain_count):
    chains = []
    owner = {}
    problems = []
    for index in range(chain_count):
        start = f"{scan_in}[{index}]"
        if start not in design.input_ports:
            problems.append(f"chain {index}: no port {start}")
            continue
        starts = [(start, 0)]
        parities, members, clocks = [], [], set()
        last = start
        ending = None
        while ending is None:
            sinks = [sink for net, parity in starts for sink in design.forward(net, parity)]
            if not sinks:
                problems.append(f"chain {index}: nothing shifts from {last}")
                break
            if len(sinks) > 1:
                names = ", ".join(str(sink[1]) for sink in sinks[:MAX_LISTED])
                problems.append(f"chain {index}: {last} shifts into {len(sinks)} places ({names})")
                break
            kind, target, parity = sinks[0]
            if kind == "port":
                ending = target
                break
            if kind == "register":
                if target in owner:
                    problems.append(f"chain {index}: {last} shifts into {target}, already on chain {owner[target]}")
                    break
                owner[target] = index
                members.append(target)
                parities.append(parity)
                cell = design.cell(target)
                clocks.add(design.clock_of(design.net(target, cell.clock_pin)))
                starts = [(design.net(target, pin), state_parity(cell, pin)) for pin in cell.outputs()]
                starts = [(net, flip) for net, flip in starts if net is not None and flip is not None]
                last = target
                continue
            instance, segment = target
            if target in owner:
                problems.append(f"chain {index}: {last} shifts into {instance} chain {segment} twice")
                break
            owner[target] = index
            block = design.blocks[design.kinds[instance]]
            inner = block["chains"].get(segment)
            if inner is None:
                problems.append(f"chain {index}: {instance} has no chain {segment}")
                break
            inner_parities = list(inner["parity"])
            inner_parities[0] ^= parity
            parities.extend(inner_parities)
            members.append(f"{instance} chain {segment}")
            clocks.add(design.clock_of(design.net(instance, block["clock"])))
            starts = [(design.net(instance, f"{block['scan_out']}[{segment}]"), inner["out_parity"])]
            last = f"{instance} chain {segment}"
            if starts[0][0] is None:
                problems.append(f"chain {index}: {instance} {block['scan_out']}[{segment}] is open")
                break
        if ending is None:
            continue
        if ending != f"{scan_out}[{index}]":
            problems.append(f"chain {index}: {start} comes out at {ending}")
            continue
        if not parities:
            problems.append(f"chain {index}: {start} goes straight to {ending}")
            continue
        if None in clocks or len(clocks) != 1:
            problems.append(f"chain {index}: clocked by {sorted(str(clock) for clock in clocks)}")
            continue
        chains.append({"index": index, "scan_in": start, "scan_out": ending, "clock": clocks.pop(),
                       "length": len(parities), "parity": parities, "out_parity": parity,
                       "first": members[0], "last": members[-1]})

    # Registers on no chain, and registers without scan. An unused spare
    # register (named spare_*, its outputs open) is off the chains by plan and
    # only counted; a used one must be on a chain like any other.
    loose, plain, spares = [], [], 0
    for cell_name, name, pins in design.module.instances:
        cell = design.cells.get(cell_name)
        if cell is None or not cell.sequential or cell.clock_gate:
            continue
        open_outputs = all(not pins.get(pin) for pin in cell.outputs())
        if name.startswith("spare_") and name not in owner and open_outputs:
            spares += 1
        elif not cell.scan:
            plain.append(name)
        elif name not in owner:
            loose.append(name)
    if spares:
        print(f"note  {spares} unused spare registers, off the chains")
    for cell_name, name, _ in design.module.instances:
        for segment in design.blocks.get(cell_name, {}).get("chains", {}):
            if (name, segment) not in owner:
                loose.append(f"{name} chain {segment}")
    if loose:
        problems.append(f"{len(loose)} scan registers on no chain: {', '.join(loose[:MAX_LISTED])}")
    if plain:
        problems.append(f"{len(plain)} registers without scan: {', '.join(plain[:MAX_LISTED])}")
    return chains, problems


def state_parity(cell, pin):
    function = re.sub(r"[ ()]", "", cell.pins[pin].get("function", ""))
    for state, flip in cell.state.items():
        if function == state:
            return flip
        if function in ("!" + state, state + "'"):
            return flip ^ 1
    return None


def read_blocks(specs):
    blocks = {}
    for spec in specs:
        with open(spec) as handle:
            block = json.load(handle)
        blocks[block["design"]] = {
            "chains": {chain["index"]: chain for chain in block["chains"]},
            "directions": {port["name"]: port["direction"] for port in block["ports"]},
            "buses": {port["name"] for port in block["ports"] if port["width"] > 1},
            "scan_in": block["scan_in"], "scan_out": block["scan_out"], "clock": block["clock"],
        }
    return blocks


def command_trace(arguments):
    cells = read_liberty(arguments.liberty)
    modules = {}
    for path in arguments.netlist:
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    if arguments.top not in modules:
        raise Failure(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    module = modules[arguments.top]
    blocks = read_blocks(arguments.block)
    design = Design(module, cells, blocks, arguments.scan_out)
    chains, problems = trace(design, arguments.scan_in, arguments.scan_out, arguments.chains)

    for chain in chains:
        print(f"chain {chain['index']}  {chain['scan_in']} -> {chain['scan_out']}  {chain['length']} registers "
              f"on {chain['clock']}, {sum(chain['parity']) + chain['out_parity']} inversions, "
              f"{chain['first']} to {chain['last']}")
    for problem in problems:
        print("FAIL  " + problem)

    ports = [{"name": port, "direction": module.directions.get(port, "input"),
              "width": len(port_bits(module, port))} for port in module.ports]
    clocks = sorted({chain["clock"] for chain in chains})
    with open(arguments.out, "w") as handle:
        json.dump({"design": arguments.top, "ports": ports, "scan_in": arguments.scan_in,
                   "scan_out": arguments.scan_out, "clock": clocks[0] if len(clocks) == 1 else clocks,
                   "expected": arguments.chains, "chains": chains}, handle, indent=1)
    if problems or len(chains) != arguments.chains:
        print(f"FAIL  {len(chains)} of {arguments.chains} chains traced")
        return 1
    print(f"traced {len(chains)} chains, {sum(chain['length'] for chain in chains)} registers")
    return 0


# shift testbench

def stimulus(longest):
    flush = longest + FLUSH_MARGIN
    gap = longest + GAP_MARGIN
    bits = [0] * flush + [1] + [0] * gap
    bits += [int(PATTERN[index % len(PATTERN)]) for index in range(2 * longest + PATTERN_MARGIN)]
    return bits, flush


def shift_model(chain, bits):
    """Values at the scan output before each edge, with None for unknown."""
    state = [None] * chain["length"]
    flips = chain["parity"]
    seen = []
    for bit in bits:
        last = state[-1]
        seen.append(None if last is None else last ^ chain["out_parity"])
        previous = [bit] + state[:-1]
        state = [None if value is None else value ^ flip for value, flip in zip(previous, flips)]
    return seen


def command_bench(arguments):
    with open(arguments.chains) as handle:
        traced = json.load(handle)
    chains = traced["chains"]
    if not chains:
        raise Failure("no chains to shift")
    longest = max(chain["length"] for chain in chains)
    bits, flush = stimulus(longest)
    ports = {port["name"]: port for port in traced["ports"]}
    clocks = sorted({chain["clock"].split("[")[0] for chain in chains})
    resets = [reset for reset in arguments.reset if reset in ports]
    scan_width = ports[traced["scan_in"]]["width"]

    lines = [f"// Generated by scripts/scan_chains.py from {arguments.chains}",
             "`timescale 1ns/1ps",
             "module scan_tb;",
             f"  localparam int CYCLES = {len(bits)};",
             f"  localparam int FLUSH = {flush};",
             f"  localparam int GAP = {longest + GAP_MARGIN};",
             f"  localparam string PATTERN = \"{PATTERN}\";",
             f"  localparam real HALF_PERIOD = {arguments.period / 2};",
             ""]
    for port in traced["ports"]:
        width = f"[{port['width'] - 1}:0] " if port["width"] > 1 else ""
        kind = "wire" if port["direction"] == "output" else "logic"
        lines.append(f"  {kind} {width}{port['name']};")
    lines += ["", "  string record [" + str(scan_width) + "];", ""]

    lines.append("  // clocks in phase, tied inputs")
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #(HALF_PERIOD) {clock} = ~{clock};")
    tied = [port for port in traced["ports"] if port["direction"] != "output"
            and port["name"] not in clocks + resets + [arguments.scan_enable, arguments.test_mode, traced["scan_in"]]]
    for port in tied:
        lines.append(f"  assign {port['name']} = '0;")
    lines.append("")

    connections = ",\n".join(f"    .{port['name']}({port['name']})" for port in traced["ports"])
    lines += [f"  {traced['design']} dut (", connections, "  );", ""]

    lines += [
        "  function automatic logic stimulus(int cycle);",
        "    if (cycle < FLUSH) return 1'b0;",
        "    if (cycle == FLUSH) return 1'b1;",
        "    if (cycle <= FLUSH + GAP) return 1'b0;",
        "    return PATTERN[(cycle - FLUSH - GAP - 1) % PATTERN.len()] == \"1\";",
        "  endfunction",
        "",
        "  initial begin",
        f"    {arguments.test_mode} = 1'b1;",
        f"    {arguments.scan_enable} = 1'b0;",
        f"    {traced['scan_in']} = '0;",
    ]
    lines += [f"    {reset} = 1'b0;" for reset in resets]
    lines += ["    repeat (4) @(negedge " + clocks[0] + ");"]
    lines += [f"    {reset} = 1'b1;" for reset in resets]
    lines += ["    repeat (2) @(negedge " + clocks[0] + ");",
              f"    {arguments.scan_enable} = 1'b1;",
              "",
              "    // one sample before each shift edge",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              f"      @(negedge {clocks[0]});",
              f"      for (int chain = 0; chain < {scan_width}; chain++) begin",
              f"        record[chain] = {{record[chain], $sformatf(\"%b\", {traced['scan_out']}[chain])}};",
              f"        {traced['scan_in']}[chain] = stimulus(cycle);",
              "      end",
              "    end",
              "",
              f"    for (int chain = 0; chain < {scan_width}; chain++)",
              "      $display(\"scan_out %0d %s\", chain, record[chain]);",
              "    $display(\"shift done after %0d cycles\", CYCLES);",
              "    $finish;",
              "  end",
              "endmodule"]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


# verdict

def command_check(arguments):
    with open(arguments.chains) as handle:
        traced = json.load(handle)
    chains = traced["chains"]
    longest = max(chain["length"] for chain in chains)
    bits, flush = stimulus(longest)
    records = {}
    finished = False
    with open(arguments.log) as handle:
        for line in handle:
            match = re.match(r"scan_out (\d+) ([01xzXZ]*)\s*$", line)
            if match:
                records[int(match.group(1))] = match.group(2).lower()
            elif line.startswith("shift done"):
                finished = True

    failed = not finished
    if not finished:
        print(f"FAIL  the shift run in {arguments.log} did not finish")
    for chain in chains:
        index = chain["index"]
        label = f"chain {index}  {chain['length']} registers"
        record = records.get(index)
        if record is None or len(record) != len(bits):
            print(f"{label}  FAIL  no complete record of {chain['scan_out']}")
            failed = True
            continue
        expected = shift_model(chain, bits)
        baseline = shift_model(chain, [0] * len(bits))
        window = range(flush, len(bits))
        errors = [cycle for cycle in window if expected[cycle] is None or record[cycle] != str(expected[cycle])]
        unknown = sum(1 for cycle in window if record[cycle] not in "01")
        change = next((cycle for cycle in window if record[cycle] != str(baseline[cycle])), None)
        if change is None:
            detail = "walking one never out"
        elif record[change] in "01":
            detail = f"walking one out after {change - flush} cycles"
        else:
            detail = f"{record[change]} out after {change - flush} cycles"
        verdict = "PASS" if not errors else "FAIL"
        print(f"{label}  {detail}, {len(errors)} of {len(window)} bits wrong"
              + (f" ({unknown} unknown), first after {errors[0] - flush} cycles" if errors else "") + f"  {verdict}")
        failed |= bool(errors)
    missing = traced.get("expected", len(chains)) - len(chains)
    if missing:
        print(f"FAIL  {missing} chains not traced")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    tracing = commands.add_parser("trace", help="find the chains in a netlist")
    tracing.add_argument("--netlist", nargs="+", required=True)
    tracing.add_argument("--liberty", nargs="+", required=True)
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--chains", type=int, required=True, help="number of chains")
    tracing.add_argument("--block", action="append", default=[], help="chains file of a partition")
    tracing.add_argument("--scan-in", default="scan_in")
    tracing.add_argument("--scan-out", default="scan_out")
    tracing.add_argument("--out", required=True)

    bench = commands.add_parser("bench", help="write the shift testbench")
    bench.add_argument("--chains", required=True)
    bench.add_argument("--reset", action="append", default=[])
    bench.add_argument("--scan-enable", default="scan_en")
    bench.add_argument("--test-mode", default="test_mode")
    bench.add_argument("--period", type=float, default=40.0)
    bench.add_argument("--out", required=True)

    check = commands.add_parser("check", help="judge the shift run")
    check.add_argument("--chains", required=True)
    check.add_argument("--log", required=True)

    arguments = parser.parse_args()
    try:
        return {"trace": command_trace, "bench": command_bench, "check": command_check}[arguments.command](arguments)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
