#!/usr/bin/env python3
"""Find the nets that an ECO joins in a flat netlist, by their function.

Synthesis names its nets afresh on every run, so the ECO script does not name
them. The netlist's logic is simulated bit-parallel from random register
states and the nets are matched against the functions below; the result is a
Tcl file of net names. Each function must be found, else the run fails.
"""

import argparse
import random
import re
import sys

from scan_chains import Failure, Parser, read_liberty

SAMPLES = 8192


def python_function(text):
    text = text.replace("'", "")
    if "'" in text:
        raise Failure(f"postfix negation in {text}")
    return re.sub(r"!", " ~", text).replace("+", "|").replace("*", "&")


class Simulation:
    def __init__(self, module, cells, seeds, samples):
        self.mask = (1 << samples) - 1
        self.random = random.Random(1)
        self.samples = samples
        self.values = dict(seeds)
        self.drivers = {}
        self.registers = {}
        for cell_name, name, pins in module.instances:
            cell = cells.get(cell_name)
            if cell is None:
                continue
            for pin in cell.outputs():
                for bit in pins.get(pin) or []:
                    if cell.sequential or cell.clock_gate:
                        self.registers[bit] = name
                    else:
                        self.drivers[bit] = (cell, pins, pin)
        self.cells = cells
        self.instances = {name: (cells.get(cell_name), pins) for cell_name, name, pins in module.instances}

    def value(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
            elif current not in self.drivers:
                self.values[current] = self.random.getrandbits(self.samples)
            else:
                cell, pins, output = self.drivers[current]
                inputs = {pin: (pins.get(pin) or ["1'b0"])[0] for pin in cell.inputs()}
                missing = [bit for bit in inputs.values() if bit not in self.values]
                if missing:
                    pending.extend(missing)
                    continue
                function = cell.pins[output].get("function")
                if not function:
                    raise Failure(f"no function for {cell.name}/{output}")
                environment = {pin: self.values[bit] for pin, bit in inputs.items()}
                self.values[current] = eval(python_function(function), {}, environment) & self.mask
            pending.pop()
        return self.values[net]

    def pin(self, instance, pin):
        cell, pins = self.instances[instance]
        bits = pins.get(pin) or []
        if not bits:
            raise Failure(f"{instance}/{pin} is on no net")
        return bits[0]


def register_net(simulation, name):
    """The Q net of the register whose instance name starts with name$."""
    for instance in simulation.instances:
        if instance.startswith(name + "$"):
            return simulation.pin(instance, "Q"), instance
    raise Failure(f"no register {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    with open(args.netlist) as handle:
        modules = Parser(handle.read(), args.netlist).modules()
    if args.top not in modules:
        raise Failure(f"no module {args.top}")
    module = modules[args.top]

    # Addresses mostly among the sixteen lowest, where the registers are, so
    # that every decode is seen both ways.
    chooser = random.Random(7)
    addresses = [chooser.randrange(16) if chooser.random() < 0.85 else chooser.getrandbits(10) for _ in range(SAMPLES)]
    probe = Simulation(module, cells, {}, SAMPLES)
    address_nets = [register_net(probe, f"u_apb.acc_addr[{bit}]")[0] for bit in range(10)]
    seeds = {}
    for bit, net in enumerate(address_nets):
        seeds[net] = sum(1 << index for index, address in enumerate(addresses) if address >> bit & 1)
    simulation = Simulation(module, cells, seeds, SAMPLES)
    mask = simulation.mask

    def samples_where(test):
        return sum(1 << index for index, address in enumerate(addresses) if test(address))

    for net in list(simulation.drivers):
        simulation.value(net)
    by_value = {}
    for net, value in simulation.values.items():
        if net in simulation.drivers or net in simulation.registers:
            by_value.setdefault(value, []).append(net)

    def single(label, value):
        names = sorted(by_value.get(value, []), key=lambda name: (name.startswith("net"), name))
        if not names:
            raise Failure(f"no net is {label}")
        print(f"{label}: {names[0]} ({len(names)} found)")
        return names[0]

    found = {}
    write, _ = register_net(simulation, "u_apb.acc_write")
    found["write"] = write
    found["not_write"] = single("not write", mask & ~simulation.value(write))
    found["ctrl_read_n"] = single("address not CTRL", mask & ~samples_where(lambda address: address == 1))

    # CTRL's load enable: the net whose value selects between CTRL bit 0 and
    # write data bit 0 at that register's input
    ctrl_q, ctrl_instance = register_net(simulation, "u_regs.ctrl[0]")
    ctrl_d = simulation.value(simulation.pin(ctrl_instance, "D"))
    wdata = simulation.value(register_net(simulation, "u_apb.acc_wdata[0]")[0])
    hold = simulation.value(ctrl_q)
    ctrl_address = samples_where(lambda address: address == 1)
    enables = []
    for net, value in simulation.values.items():
        if net not in simulation.drivers or value == 0 or value & ~ctrl_address & mask:
            continue
        if (value & wdata | ~value & hold) & mask == ctrl_d:
            enables.append(net)
    if not enables:
        raise Failure("no net is CTRL's load enable")
    enables.sort(key=lambda name: (name.startswith("net"), name))
    found["write_ctrl"] = enables[0]
    print(f"CTRL load enable: {enables[0]} ({len(enables)} found)")

    # two nets, each as it is or inverted, whose AND is address bits 9:1 at 0,
    # for the ID select
    upper_zero = samples_where(lambda address: address >> 1 == 0)
    candidates = []
    for net, value in simulation.values.items():
        if net not in simulation.drivers and net not in simulation.registers:
            continue
        for inverted, level in ((0, value), (1, mask & ~value)):
            if level & upper_zero == upper_zero and level != mask:
                candidates.append((net, inverted, level))
    candidates.sort()
    pair = None
    for index, (first, first_inverted, first_level) in enumerate(candidates):
        for second, second_inverted, second_level in candidates[index + 1:]:
            if second != first and first_level & second_level == upper_zero:
                pair = ((first, first_inverted), (second, second_inverted))
                break
        if pair:
            break
    if not pair:
        raise Failure("no two nets make the decode of address bits 9:1")
    (found["decode_a"], found["decode_a_inverted"]), (found["decode_b"], found["decode_b_inverted"]) = pair
    print(f"address bits 9:1 at 0: {'!' * pair[0][1]}{pair[0][0]} and {'!' * pair[1][1]}{pair[1][0]}")

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_nets.py from {args.netlist}\n")
        for key, net in found.items():
            text = str(net).lstrip(chr(92)).strip()
            handle.write(f"set eco_nets({key}) {{{text}}}\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"eco_nets: {failure}", file=sys.stderr)
        sys.exit(1)
