#!/usr/bin/env python3
"""Map release 1.4's configuration lock onto the production layout's spare cells."""

import argparse
import collections
import csv
import random
import re
import sys

OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z")
WORD = (1 << 64) - 1


# NETLIST
def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in re.findall(r"\n\s*(sg13g2_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in pins.items()})
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def read_positions(path):
    positions = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                positions[name] = (int(match.group(3)), int(match.group(4)))
    return positions


def read_functions(path, masters):
    functions = {}
    master = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            master = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
        if match and master in masters:
            functions[(master, pin)] = match.group(1)
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)


# SIMULATION
# Bit-parallel evaluation of combinational cones. Register outputs and the named inputs are free variables.
class Simulator:
    def __init__(self, cells, drivers, functions):
        self.cells = cells
        self.drivers = drivers
        self.compiled = {key: compile(python_expression(text), str(key), "eval") for key, text in functions.items()}

    def is_boundary(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return True
        master = self.cells[driver[0]][0]
        return (master, driver[1]) not in self.compiled or "sdfrbp" in master or "dfrbp" in master

    def evaluate(self, net, values, memo):
        if net in memo:
            return memo[net]
        if net in values:
            return values[net]
        if self.is_boundary(net):
            raise KeyError(net)
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        v = {p: self.evaluate(n, values, memo) for p, n in pins.items() if p not in OUTPUT_PINS}
        result = eval(self.compiled[(master, pin)]) & WORD
        memo[net] = result
        return result

    def support(self, net, seen=None):
        if seen is None:
            seen = set()
        if net in seen:
            return set()
        seen.add(net)
        if self.is_boundary(net):
            return {net}
        name, _ = self.drivers[net]
        found = set()
        for pin, other in self.cells[name][1].items():
            if pin not in OUTPUT_PINS:
                found |= self.support(other, seen)
        return found


def fanin_nets(cells, drivers, net, limit):
    found = []
    queue = [net]
    seen = set()
    while queue and len(found) < limit:
        current = queue.pop(0)
        if current in seen:
            continue
        seen.add(current)
        found.append(current)
        driver = drivers.get(current)
        if driver is None:
            continue
        master, pins = cells[driver[0]]
        if "sdfrbp" in master or "dfrbp" in master:
            continue
        queue.extend(n for p, n in pins.items() if p not in OUTPUT_PINS)
    return found


def fanout_endpoints(cells, drivers, loads, net):
    endpoints = set()
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if "sdfrbp" in master or "dfrbp" in master or "lgcp" in master:
                endpoints.add((name, pin))
            else:
                queue.extend(n for p, n in pins.items() if p in OUTPUT_PINS)
    return endpoints


# PATCH
# The lock's logic in terms of the production netlist's signals. Each gate has the spare kinds that can carry it,
# with the pins that its inputs take; "LO" and "HI" are the spare group's own ties.
def gate_options(function, inputs):
    a = inputs
    if function == "nand":
        return [("nand2", {"A": a[0], "B": a[1]}), ("a21oi", {"A1": a[0], "A2": a[1], "B1": "LO"}),
                ("o21ai", {"A1": a[0], "A2": "LO", "B1": a[1]}),
                ("a22oi", {"A1": a[0], "A2": a[1], "B1": "LO", "B2": "LO"})]
    if function == "nor":
        return [("nor2", {"A": a[0], "B": a[1]}), ("o21ai", {"A1": a[0], "A2": a[1], "B1": "HI"}),
                ("a21oi", {"A1": a[0], "A2": "HI", "B1": a[1]}),
                ("a22oi", {"A1": a[0], "A2": "HI", "B1": a[1], "B2": "HI"})]
    if function == "inv":
        return [("inv", {"A": a[0]}), ("nand2", {"A": a[0], "B": "HI"}), ("nor2", {"A": a[0], "B": "LO"}),
                ("xnor2", {"A": a[0], "B": "LO"}), ("xor2", {"A": a[0], "B": "HI"})]
    if function == "mux":
        return [("mux2", {"S": a[0], "A0": a[1], "A1": a[2]})]
    if function == "xor":
        return [("xor2", {"A": a[0], "B": a[1]})]
    if function == "o21ai":
        return [("o21ai", {"A1": a[0], "A2": a[1], "B1": a[2]})]
    if function == "a21oi":
        return [("a21oi", {"A1": a[0], "A2": a[1], "B1": a[2]}),
                ("a22oi", {"A1": a[0], "A2": a[1], "B1": a[2], "B2": "HI"})]
    raise ValueError(function)


STAND_IN_COST = 40000                    # DEF units (40 um) a rank down the list of kinds

OUTPUT_PIN = {"nand2": "Y", "nor2": "Y", "inv": "Y", "a21oi": "Y", "a22oi": "Y", "o21ai": "Y", "mux2": "X",
              "xor2": "X", "xnor2": "Y", "buf": "X"}

GATE_LOGIC = {
    "nand": lambda x: ~(x[0] & x[1]),
    "nor": lambda x: ~(x[0] | x[1]),
    "inv": lambda x: ~x[0],
    "mux": lambda x: (x[0] & x[2]) | (~x[0] & x[1]),
    "xor": lambda x: x[0] ^ x[1],
    "a21oi": lambda x: ~((x[0] & x[1]) | x[2]),
    "o21ai": lambda x: ~((x[0] | x[1]) & x[2]),
}


def patch_gates():
    # (purpose, gate function, inputs, output net). The inputs name existing signals, found by query, or the
    # outputs of earlier gates.
    return [
        ("COMMAND decode", "mux", ["low_nand", "a2", "LO"], "eco_lock_command"),
        ("configuration write refused under the lock", "o21ai", ["lock_n", "eco_lock_command", "write"],
         "eco_lock_write_n"),
        ("configuration write refused under the lock", "inv", ["eco_lock_write_n"], "eco_lock_write"),
        ("LOCK decode", "nand", ["a3", "a2"], "eco_lock_middle_n"),
        ("LOCK decode", "nand", ["high_zero", "low_zero"], "eco_lock_outer_n"),
        ("LOCK decode", "nor", ["eco_lock_outer_n", "eco_lock_middle_n"], "eco_lock_select"),
        ("lock set", "nand", ["d0", "eco_lock_select"], "eco_lock_set_n"),
        ("lock set", "nand", ["access", "write"], "eco_lock_strobe_n"),
        ("lock set", "nor", ["eco_lock_strobe_n", "eco_lock_set_n"], "eco_lock_set"),
        ("lock hold and clk reset", "a21oi", ["lock", "reset_n", "eco_lock_set"], "eco_lock_next_n"),
        ("lock hold and clk reset", "inv", ["eco_lock_next_n"], "eco_lock_next"),
        ("LOCK read, bit 0", "mux", ["eco_lock_select", "read0", "lock"], "eco_lock_read0"),
        ("ID revision 2, bit 4", "xor", ["read4", "identity"], "eco_lock_read4"),
        ("ID revision 2, bit 5", "xor", ["read5", "identity"], "eco_lock_read5"),
    ]


# Existing signals that the patch reads, by their function of the address bits (bit i of the word is address i).
def address_word(function):
    return sum(1 << address for address in range(64) if function(address))


ADDRESS_SIGNALS = {
    "high_zero": address_word(lambda a: a >> 4 == 0),
    "low_zero": address_word(lambda a: a & 3 == 0),
    "a3": address_word(lambda a: a >> 3 & 1),
    "a2": address_word(lambda a: a >> 2 & 1),
    "low_nand": address_word(lambda a: a & 3 != 3),
    "identity": address_word(lambda a: a == 0),
}
ADDRESS_COMMAND = 0x07
ADDRESS_LOCK = 0x0C
LOCKED_ADDRESSES = set(range(0x01, 0x07))
assert all(a & ADDRESS_COMMAND != ADDRESS_COMMAND for a in LOCKED_ADDRESSES)


def reference(values, select, command):
    # The write strobe acts only at the locked registers and at COMMAND, so the gate needs to let COMMAND
    # through and no locked address: bits 2 to 0 all set.
    lock = values["lock"]
    return {
        "eco_lock_write": values["write"] & (~lock | command),
        "eco_lock_next": (lock & values["reset_n"]) | (values["access"] & values["write"] & values["d0"] & select),
        "eco_lock_read0": values["read0"] | (lock & select),
        "eco_lock_read4": values["read4"] & ~values["identity"],
        "eco_lock_read5": values["read5"] | values["identity"],
    }


def check_patch(gates):
    # Every patch output against its function over random words, with the read values that the released logic
    # gives at ID and at 0x0C (ID bit 4 set, bits 0 and 5 clear; 0x0C reads 0).
    rng = random.Random(1)
    for _ in range(64):
        values = {name: rng.getrandbits(64) for name in ("write", "access", "d0", "lock", "reset_n", "read0",
                                                         "read4", "read5")}
        values["lock_n"] = ~values["lock"] & WORD
        address = [rng.randrange(64) for _ in range(64)]
        for name, word in ADDRESS_SIGNALS.items():
            values[name] = sum(1 << i for i in range(64) if word >> address[i] & 1)
        select = sum(1 << i for i in range(64) if address[i] == ADDRESS_LOCK)
        command = sum(1 << i for i in range(64) if address[i] & ADDRESS_COMMAND == ADDRESS_COMMAND)
        values["read4"] |= values["identity"]
        values["read5"] &= ~values["identity"]
        values["read0"] &= ~select
        values["LO"] = 0
        values["HI"] = WORD
        for _, function, inputs, output in gates:
            values[output] = GATE_LOGIC[function]([values[i] for i in inputs]) & WORD
        for net, expected in reference(values, select, command).items():
            if values[net] != expected & WORD:
                sys.exit("eco_spare_map: the patch gives the wrong function on %s" % net)


# QUERIES
def register_net(cells, name):
    # A register keeps its RTL name: its instance is the name with a suffix, and its output net is the name.
    for instance, (master, pins) in cells.items():
        if instance.startswith(name + "$") and ("sdfrbp" in master or "dfrbp" in master):
            return pins.get("Q") or sys.exit("eco_spare_map: register %s has no Q" % name)
    sys.exit("eco_spare_map: no register %s" % name)


def register_pin(cells, name, pin):
    for instance, (master, pins) in cells.items():
        if instance.startswith(name + "$") and ("sdfrbp" in master or "dfrbp" in master):
            return instance, pins[pin]
    sys.exit("eco_spare_map: no register %s" % name)


def find_write_strobe(cells, drivers, loads, simulator, signals):
    # The active-low write strobe: a net in the CONTROL clock gate's enable cone whose function over the access
    # handshake registers is NOT(request AND NOT acknowledge AND NOT reset AND write).
    gate = "u_register_file.u_control_gate.u_cell"
    if gate not in cells:
        sys.exit("eco_spare_map: no clock gate %s" % gate)
    rng = random.Random(2)
    candidates = []
    for net in fanin_nets(cells, drivers, cells[gate][1]["GATE"], 400):
        support = simulator.support(net)
        if support != {signals["write"], signals["request"], signals["acknowledge"], signals["reset_n"]}:
            continue
        values = {n: rng.getrandbits(64) for n in support}
        expected = ~(values[signals["write"]] & values[signals["request"]] & ~values[signals["acknowledge"]]
                     & values[signals["reset_n"]]) & WORD
        if simulator.evaluate(net, values, {}) == expected:
            candidates.append(net)
    # Repair may have copied it through buffers: take the one that no other candidate drives.
    roots = [net for net in candidates
             if not any(net in cells[drivers[net][0]][1].values() and other != net and
                        other in cells[drivers[net][0]][1].values() for other in candidates)]
    if len(roots) != 1:
        sys.exit("eco_spare_map: write strobe found %d times (%s)" % (len(roots), " ".join(roots)))
    return roots[0]


def check_write_loads(cells, drivers, loads, simulator, write_n, signals):
    # The lock gates the write strobe at its driver, so every load of the strobe must act only at the addresses
    # of the six locked registers and of COMMAND, which the gate lets through.
    rng = random.Random(3)
    acting_all = set()
    for name, pin in loads[write_n]:
        master, pins = cells[name]
        if "lgcp" in master:
            endpoints = {(name, pin)}
        else:
            endpoints = fanout_endpoints(cells, drivers, loads, pins[OUTPUT_PIN_OF(master, pins)])
        acting = set()
        for endpoint, endpoint_pin in endpoints:
            net = cells[endpoint][1][endpoint_pin]
            support = simulator.support(net)
            for address in range(64):
                values = {n: rng.getrandbits(64) for n in support}
                for bit in range(6):
                    if signals["address%d" % bit] in values:
                        values[signals["address%d" % bit]] = WORD if address >> bit & 1 else 0
                values[write_n] = 0
                low = simulator.evaluate(net, values, {})
                values[write_n] = WORD
                high = simulator.evaluate(net, values, {})
                if low != high:
                    acting.add(address)
        if not acting:
            sys.exit("eco_spare_map: write strobe load %s/%s acts at no address" % (name, pin))
        acting_all |= acting
    if not acting_all <= LOCKED_ADDRESSES | {ADDRESS_COMMAND} or not LOCKED_ADDRESSES <= acting_all:
        sys.exit("eco_spare_map: the write strobe acts at %s" % sorted(acting_all))
    return sorted(acting_all)


def held_wiring(entry, held_layers):
    # Layers and cuts of a DEF net's routing that lie on held masks. A via statement names its bottom layer.
    found = set()
    for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\([^\n]*)", entry):
        via = re.match(r"\([^)]*\)\s+(\w+)\s*$", rest.strip().rstrip(";").strip())
        if via and not via.group(1).startswith("RECT"):
            cut = re.match(r"(Via\d|TopVia\d)", via.group(1))
            if cut and cut.group(1) in held_layers:
                found.add(cut.group(1))
        elif layer in held_layers:
            found.add(layer)
    return found


def read_def_nets(path):
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    entries = {}
    for entry in re.split(r"\n\s*- ", section)[1:]:
        entries[entry.split()[0].replace("\\", "")] = entry
    return entries


def find_by_address(cells, drivers, simulator, signals, word, def_nets, held_layers):
    addresses = [signals["address%d" % bit] for bit in range(6)]
    values = {net: address_word(lambda a, b=bit: a >> b & 1) for bit, net in enumerate(addresses)}
    found = []
    for net in drivers:
        if net.startswith("clknet") or net not in def_nets:
            continue
        support = simulator.support(net)
        if not support or not support <= set(addresses):
            continue
        if simulator.evaluate(net, values, {}) != word:
            continue
        held = held_wiring(def_nets[net], held_layers)
        found.append((len(held), def_nets[net].count(" ( "), net))
    clean = [item for item in found if item[0] == 0]
    return min(clean)[2] if clean else None


def OUTPUT_PIN_OF(master, pins):
    for pin in OUTPUT_PINS:
        if pin in pins:
            return pin
    sys.exit("eco_spare_map: %s has no output" % master)


# SPARES
def read_inventory(path):
    spares = []
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        spares.append(row)
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--inventory", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--held-layers", required=True)
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--blocked", help="spares whose pins the router cannot reach, one a line")
    parser.add_argument("--command", default="")
    args = parser.parse_args()
    held_layers = set(args.held_layers.split())

    gates = patch_gates()
    check_patch(gates)

    cells, drivers, loads = read_netlist(args.netlist)
    positions = read_positions(args.def_file)
    def_nets = read_def_nets(args.def_file)
    masters = {master for master, _ in cells.values()}
    functions = read_functions(args.liberty, masters)
    simulator = Simulator(cells, drivers, {k: v for k, v in functions.items() if k[1] in OUTPUT_PINS})

    # SIGNALS
    signals = {"address%d" % bit: register_net(cells, "u_register_port.access_address[%d]" % bit) for bit in range(6)}
    signals["d0"] = register_net(cells, "u_register_port.access_data[0]")
    signals["write"] = register_net(cells, "u_register_port.access_write")
    signals["request"] = register_net(cells, "u_register_port.u_request_sync.stage_second")
    signals["acknowledge"] = register_net(cells, "u_register_file.ack_level")
    signals["reset_n"] = register_net(cells, "u_clk_reset_sync.stage_second")
    read_flops = {}
    for bit in (0, 4, 5):
        instance, net = register_pin(cells, "u_register_file.read_data[%d]" % bit, "D")
        read_flops[bit] = instance
        signals["read%d" % bit] = net
    write_n = find_write_strobe(cells, drivers, loads, simulator, signals)
    acting = check_write_loads(cells, drivers, loads, simulator, write_n, signals)
    strobe_driver, _ = drivers[write_n]
    strobe_pins = [pin for pin, net in cells[strobe_driver][1].items()
                   if net == signals["write"] and pin not in OUTPUT_PINS]
    if len(strobe_pins) != 1:
        sys.exit("eco_spare_map: the write strobe's driver %s does not read %s once" % (strobe_driver, signals["write"]))

    # The access qualifier without the write bit, and the address decodes, from nets that the released logic has.
    access = []
    rng = random.Random(4)
    wanted = {signals["request"], signals["acknowledge"], signals["reset_n"]}
    for net in fanin_nets(cells, drivers, write_n, 100):
        if simulator.support(net) != wanted or held_wiring(def_nets.get(net, ""), held_layers):
            continue
        values = {n: rng.getrandbits(64) for n in wanted}
        expected = values[signals["request"]] & ~values[signals["acknowledge"]] & values[signals["reset_n"]] & WORD
        if simulator.evaluate(net, values, {}) == expected:
            access.append(net)
    if not access:
        sys.exit("eco_spare_map: no access qualifier off the held layers")
    signals["access"] = access[0]
    for name, word in ADDRESS_SIGNALS.items():
        net = find_by_address(cells, drivers, simulator, signals, word, def_nets, held_layers)
        if net is None:
            sys.exit("eco_spare_map: no net with the function %s off the held layers" % name)
        signals[name] = net
    for name in ("d0", "write", "reset_n", "read0", "read4", "read5"):
        held = held_wiring(def_nets[signals[name]], held_layers)
        if held:
            sys.exit("eco_spare_map: %s (%s) is wired on %s" % (name, signals[name], " ".join(sorted(held))))

    # SPARE ASSIGNMENT
    spares = read_inventory(args.inventory)
    blocked = set()
    if args.blocked:
        blocked = {line.strip() for line in open(args.blocked) if line.strip()}
    groups = collections.defaultdict(dict)
    free = collections.defaultdict(list)
    for row in spares:
        groups[row["group"]][row["kind"]] = row["instance"]
        if row["kind"] not in ("tiehi", "tielo", "diode", "cfgflop") and row["instance"] not in blocked:
            free[row["kind"]].append(row)
    tie = {group: {"HI": cells[kinds["tiehi"]][1]["L_HI"], "LO": cells[kinds["tielo"]][1]["L_LO"]}
           for group, kinds in groups.items()}

    def place(instance):
        if instance not in positions:
            sys.exit("eco_spare_map: %s is not in the DEF" % instance)
        return positions[instance]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def mean(points):
        return tuple(sum(p[i] for p in points) // len(points) for i in range(2))

    # The lock register goes to the free clk spare flop nearest the registers that it gates and feeds.
    centre = mean([place(read_flops[bit]) for bit in read_flops] + [place(strobe_driver)])
    flop = min(free["flop"], key=lambda row: distance(place(row["instance"]), centre))
    free["flop"].remove(flop)
    flop_instance = flop["instance"]
    flop_master, flop_pins = cells[flop_instance]
    lock_q = "u_register_file.lock"
    old_q = flop_pins.get("Q")
    if not old_q:
        sys.exit("eco_spare_map: spare flop %s has no Q net" % flop_instance)
    if held_wiring(def_nets[old_q], held_layers):
        sys.exit("eco_spare_map: spare flop %s's Q net is wired on a held layer" % flop_instance)
    signals["lock"] = lock_q
    signals["lock_n"] = "eco_lock_n"
    if flop_pins.get("Q_N"):
        sys.exit("eco_spare_map: spare flop %s's Q_N is connected" % flop_instance)

    # Gate targets: the mean of the placed cells on each gate's nets, refined through the patch's own nets.
    sinks = {"eco_lock_write": [strobe_driver], "eco_lock_next": [flop_instance],
             "eco_lock_read0": [read_flops[0]], "eco_lock_read4": [read_flops[4]], "eco_lock_read5": [read_flops[5]]}
    anchors = {}
    for _, _, inputs, output in gates:
        points = [place(c) for c in sinks.get(output, [])]
        for net in inputs:
            if net in ("lock", "lock_n"):
                points.append(place(flop_instance))
            elif net in signals and signals[net] in drivers:
                points.append(place(drivers[signals[net]][0]))
        anchors[output] = points
    estimate = {out: mean(points) if points else centre for out, points in anchors.items()}
    for _ in range(4):
        for _, _, inputs, output in gates:
            points = list(anchors[output]) + [estimate[n] for n in inputs if n in estimate]
            points += [estimate[o] for _, _, ins, o in gates if output in ins]
            estimate[output] = mean(points)

    used = []
    for purpose, function, inputs, output in gates:
        best = None
        # A gate's own kind comes first, and a stand-in with tied inputs only where it is much nearer.
        for rank, (kind, pins) in enumerate(gate_options(function, inputs)):
            for row in free[kind]:
                cost = distance(place(row["instance"]), estimate[output]) + rank * STAND_IN_COST
                if best is None or cost < best[0]:
                    best = (cost, kind, pins, row)
        if best is None:
            sys.exit("eco_spare_map: no free spare for %s" % output)
        _, kind, pins, row = best
        free[kind].remove(row)
        estimate[output] = place(row["instance"])
        used.append((purpose, row, kind, pins, output))

    # CONNECTIONS
    def resolve(net, group):
        if net in ("HI", "LO"):
            return tie[group][net]
        return signals.get(net, net)

    connect = []
    rows = []
    flop_wanted = dict(flop_pins)
    flop_wanted.update({"D": "eco_lock_next", "Q": lock_q, "Q_N": "eco_lock_n"})
    connect.append((flop_instance, "D", "eco_lock_next"))
    connect.append((flop_instance, "Q_N", "eco_lock_n"))
    rows.append(("configuration lock register", flop_instance, flop["group"], "flop", flop_master,
                 ";".join("%s=%s" % (pin, net) for pin, net in sorted(flop_wanted.items()))))
    for purpose, row, kind, pins, output in used:
        instance = row["instance"]
        master, current = cells[instance]
        wanted = {pin: resolve(net, row["group"]) for pin, net in pins.items()}
        for pin in current:
            if pin not in OUTPUT_PINS and pin not in wanted:
                wanted[pin] = current[pin]
        wanted[OUTPUT_PIN[kind]] = output
        for pin, net in sorted(wanted.items()):
            if current.get(pin) != net:
                connect.append((instance, pin, net))
        rows.append((purpose, instance, row["group"], kind, master,
                     ";".join("%s=%s" % (pin, net) for pin, net in sorted(wanted.items()))))
    connect.append((strobe_driver, strobe_pins[0], "eco_lock_write"))
    for bit in (0, 4, 5):
        connect.append((read_flops[bit], "D", "eco_lock_read%d" % bit))
    new_nets = {"eco_lock_n"} | {output for _, _, _, output in gates}

    # OUTPUTS
    with open(args.mapping, "w") as handle:
        handle.write("# %s: the configuration lock on the spares of %s\n" % (args.command or "eco_spare_map.py",
                                                                           args.def_file))
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["function", "instance", "group", "kind", "master", "pins"])
        writer.writerows(rows)

    changed = {lock_q}
    with open(args.patch, "w") as handle:
        handle.write("# %s\n" % (args.command or "eco_spare_map.py"))
        handle.write("set eco_renames {{%s} {%s}}\n" % (old_q, lock_q))
        handle.write("set eco_new_nets {%s}\n" % " ".join(sorted(new_nets)))
        handle.write("set eco_connections {\n")
        for instance, pin, net in connect:
            old = cells[instance][1].get(pin)
            if old:
                changed.add(old)
            changed.add(net)
            handle.write("  {%s} %s {%s}\n" % (instance, pin, net))
        handle.write("}\n")
        changed.discard(old_q)
        handle.write("set eco_changed_nets {%s}\n" % " ".join("{%s}" % n for n in sorted(changed)))
        handle.write("set eco_spares {%s}\n" % " ".join(row[1] for row in rows))

    # TOUCHED ENDPOINTS
    endpoints = set()
    for name, pin in loads[write_n]:
        master, pins = cells[name]
        if "lgcp" in master:
            endpoints.add((name, pin))
        else:
            endpoints |= fanout_endpoints(cells, drivers, loads, pins[OUTPUT_PIN_OF(master, pins)])
    for bit in (0, 4, 5):
        endpoints.add((read_flops[bit], "D"))
    endpoints.add((flop_instance, "D"))
    with open(args.endpoints, "w") as handle:
        handle.write("# %s: endpoints whose cone the lock changes\n" % (args.command or "eco_spare_map.py"))
        for name, pin in sorted(endpoints):
            handle.write("%s/%s\n" % (name, pin))
    print("eco_spare_map: write strobe %s (acting at %s), gated at %s/%s; %d spares in groups %s; lock in %s; "
          "%d endpoints; %d nets change" % (write_n, " ".join("%02X" % a for a in acting), strobe_driver,
                                            strobe_pins[0], len(rows), " ".join(sorted({r[2] for r in rows})),
                                            flop_instance, len(endpoints), len(changed)))
    for name in sorted(signals):
        print("  %-12s %s" % (name, signals[name]))


if __name__ == "__main__":
    main()
