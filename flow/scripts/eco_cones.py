#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

Registers keep their names through synthesis, so the registers whose next state changed are found by simulating
both netlists' logic from the same random register outputs and ports (Liberty functions, 4096 vectors a round)
and comparing each register's data pins. A pin that never differs is taken as unchanged; the ECO's equivalence
proofs then judge the result. The cones of the changed pins in the new netlist are written as a Tcl patch for the layout database:
the cells to create, the register or port that drives each cone input, and the pins to move onto the new nets.
"""

import argparse
import gzip
import random
import re

SEQUENTIAL = {
    "asap7": re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)"),
    "ihp": re.compile(r"^sg13g2_(dfrbp|sdfrbp|sdfbbp|dfrbpq|sdfrbpq|slgcp|lgcp|dllr|dlhr|dlhq|dllrq|dlhrq)"),
}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}


def cell_functions(libraries, masters):
    """Python expressions of each output pin's Liberty function, on the masters that the netlists use."""
    functions = {}
    cell = pin = None
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in masters else None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    text = match.group(1)
                    if re.search(r"[\^]", text) and re.search(r"[*+]", text.replace("(A^B)", "")):
                        raise SystemExit(f"eco_cones: XOR mixed with other operators in {cell}/{pin}: {text}")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", text)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def output_pins(lefs):
    """Output pins of every cell master, from the LEF's pin directions."""
    outputs = {}
    master = pin = None
    for path in lefs:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[:1] == ["PIN"] and master:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and master and pin and words[1].startswith("OUTPUT"):
                    outputs[master].add(pin)
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == master:
                    master = pin = None
    if not outputs:
        raise SystemExit("eco_cones: no cell masters in the LEFs")
    return outputs

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\),?$")


def parse(path, kit):
    """Instances as name -> (master, {pin: net}); ports as sets."""
    instances = {}
    inputs, outputs = set(), set()
    current = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if current is None:
                words = line.split()
                if words[:1] in (["input"], ["output"]):
                    names = [word.strip(",;") for word in words[1:] if not word.startswith("[")]
                    width = re.search(r"\[(\d+):(\d+)\]", line)
                    for name in names:
                        if not name:
                            continue
                        bits = [name] if not width else [
                            f"{name}[{bit}]" for bit in range(int(width.group(2)), int(width.group(1)) + 1)]
                        (inputs if words[0] == "input" else outputs).update(bits)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    name = match.group(2)
                    if name.startswith("\\"):
                        name = name[1:]
                    current = name
                    instances[name] = (match.group(1), {})
                continue
            if line.strip() == ");":
                current = None
                continue
            match = CONNECTION.match(line)
            if not match:
                raise SystemExit(f"eco_cones: unparsed line in {path}: {line!r}")
            net = match.group(2).strip()
            if net.startswith("\\"):
                net = net[1:].strip()
            instances[current][1][match.group(1)] = net
    if not instances:
        raise SystemExit(f"eco_cones: no instances in {path}")
    return instances, inputs, outputs


class Netlist:
    def __init__(self, path, kit, outputs):
        self.kit = kit
        self.output_pins = outputs
        self.instances, self.inputs, self.outputs = parse(path, kit)
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            if master not in outputs:
                raise SystemExit(f"eco_cones: no LEF for {master}")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.memo = {}

    def sequential(self, name):
        return bool(SEQUENTIAL[self.kit].match(self.instances[name][0]))

    def data_pins(self, name):
        master, pins = self.instances[name]
        return sorted(pin for pin in pins if pin not in CLOCK_PINS and pin not in self.output_pins[master])

    def simulate(self, leaves, functions, width):
        """Values of every net from the leaves' values (register outputs by name/pin, ports by name)."""
        mask = (1 << width) - 1
        values = {}
        for net in self.inputs:
            values[net] = leaves(f"port:{net}")
        for name, (master, pins) in self.instances.items():
            if self.sequential(name):
                for pin in self.output_pins[master]:
                    if pin in pins:
                        values[pins[pin]] = leaves(f"reg:{name}/{pin}")
        order = []
        state = {}
        for start in self.instances:
            if start in state or self.sequential(start):
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if name in state:
                    continue
                state[name] = 1
                stack.append((name, True))
                master, pins = self.instances[name]
                for pin in self.data_pins(name):
                    net = pins[pin]
                    if net in values or net not in self.driver:
                        continue
                    driver = self.driver[net][0]
                    if self.sequential(driver):
                        continue
                    if state.get(driver) == 1:
                        raise SystemExit(f"eco_cones: combinational loop at {driver}")
                    if driver not in state:
                        stack.append((driver, False))
        for name in order:
            master, pins = self.instances[name]
            if master not in functions:
                raise SystemExit(f"eco_cones: no Liberty function for {master}")
            value = {}
            for pin in self.data_pins(name):
                if pins[pin] not in values:
                    raise SystemExit(f"eco_cones: net {pins[pin]} at {name}/{pin} has no driver")
                value[pin] = values[pins[pin]]
            for pin, expression in functions[master].items():
                if pin in pins:
                    result = eval(expression, {}, {"value": value})
                    values[pins[pin]] = mask if result == 1 and not value else result & mask
        return values

    def cone(self, nets):
        """Combinational cells in the fan-in of the nets, and the nets that enter from outside."""
        cells, leaves, seen = [], set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.inputs:
                leaves.add(net)
                continue
            name, pin = self.driver[net]
            if self.sequential(name):
                leaves.add(net)
                continue
            if name not in cells:
                cells.append(name)
            master, pins = self.instances[name]
            stack.extend(pins[p] for p in self.data_pins(name))
        return cells, leaves


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, choices=sorted(SEQUENTIAL))
    parser.add_argument("--base", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True, help="changed registers and cone sizes")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, for the cell functions")
    parser.add_argument("--rounds", type=int, default=4, help="rounds of 4096 random vectors")
    arguments = parser.parse_args()

    outputs = output_pins(arguments.lef)
    base = Netlist(arguments.base, arguments.kit, outputs)
    new = Netlist(arguments.new, arguments.kit, outputs)

    base_registers = {name for name in base.instances if base.sequential(name)}
    new_registers = {name for name in new.instances if new.sequential(name)}
    if base_registers != new_registers:
        added = sorted(new_registers - base_registers)
        removed = sorted(base_registers - new_registers)
        raise SystemExit(f"eco_cones: registers differ (added {added[:5]}, removed {removed[:5]}); "
                         "this script moves logic between matching registers only")
    if base.outputs != new.outputs or base.inputs != new.inputs:
        raise SystemExit("eco_cones: the ports differ")

    masters = {master for netlist in (base, new) for master, pins in netlist.instances.values()}
    functions = cell_functions(arguments.liberty, masters)
    width = 4096
    generator = random.Random(1)
    differ = set()
    for round_index in range(arguments.rounds):
        drawn = {}

        def leaves(key):
            if key not in drawn:
                drawn[key] = generator.getrandbits(width)
            return drawn[key]

        base_values = base.simulate(leaves, functions, width)
        new_values = new.simulate(leaves, functions, width)
        for name in sorted(new_registers):
            base_pins = base.instances[name][1]
            new_pins = new.instances[name][1]
            for pin in new.data_pins(name):
                if pin not in base_pins or base_values[base_pins[pin]] != new_values[new_pins[pin]]:
                    differ.add((name, pin))
        for port in new.outputs:
            if base_values.get(port) != new_values.get(port):
                raise SystemExit(f"eco_cones: output {port} changed; not handled")
    changed = sorted(differ)
    if not changed:
        raise SystemExit("eco_cones: no register's next state changed")

    roots = [new.instances[name][1][pin] for name, pin in changed]
    cells, leaves = new.cone(roots)

    # New names for the cone's cells and inner nets; leaves keep the register or port that drives them.
    cell_name = {cell: f"eco_cell_{index}" for index, cell in enumerate(cells)}
    net_name = {}
    for net in sorted({net for cell in cells for net in new.instances[cell][1].values()} | set(roots)):
        if net not in leaves:
            net_name[net] = f"eco_net_{len(net_name)}"

    with open(arguments.patch, "w") as stream:
        stream.write(f"# generated by flow/scripts/eco_cones.py from {arguments.base} and {arguments.new}\n")
        stream.write("set eco_leaves {\n")
        for net in sorted(leaves):
            if net in new.inputs:
                stream.write(f"  {tcl_word(net)} {{port {tcl_word(net)}}}\n")
            else:
                name, pin = new.driver[net]
                stream.write(f"  {tcl_word(net)} {{register {tcl_word(name)} {pin}}}\n")
        stream.write("}\nset eco_nets {\n")
        for net, name in net_name.items():
            stream.write(f"  {tcl_word(net)} {name}\n")
        stream.write("}\nset eco_cells {\n")
        for cell in cells:
            master, pins = new.instances[cell]
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            stream.write(f"  {cell_name[cell]} {master} {{{connections}}}\n")
        stream.write("}\nset eco_registers {\n")
        for (name, pin), net in zip(changed, roots):
            stream.write(f"  {tcl_word(name)} {pin} {tcl_word(net)}\n")
        stream.write("}\n")

    with open(arguments.report, "w") as stream:
        stream.write(f"changed register pins: {len(changed)}\n")
        stream.write(f"cone cells: {len(cells)}\n")
        stream.write(f"cone inputs: {len(leaves)}\n")
        masters = {}
        for cell in cells:
            masters[new.instances[cell][0]] = masters.get(new.instances[cell][0], 0) + 1
        for master, count in sorted(masters.items(), key=lambda item: -item[1]):
            stream.write(f"  {count:5d} {master}\n")
        for name, pin in changed:
            stream.write(f"changed: {name}/{pin}\n")
    print(f"eco_cones: {len(changed)} register pins changed, {len(cells)} cells in their cones, {len(leaves)} inputs")


if __name__ == "__main__":
    main()
