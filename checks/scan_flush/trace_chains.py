#!/usr/bin/env python3
import argparse
import re
import sys

# SCAN CELLS PER KIT
# A scan flop passes its scan input to the named output, inverted or not. Buffers and inverters may sit
# between two flops of a chain; any other cell on the way breaks it.
KITS = {
    "asap7": {
        "flop": re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$"),
        "scan_input": "SI",
        "output": "QN",
        "flop_inverts": True,
        "buffer": re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$"),
        "inverter": re.compile(r"^(INVx\d+|CKINVDCx\d+)_ASAP7_75t_(R|L|SL)$"),
        "input": "A",
        "outputs": ("Y",),
    },
    "ihp": {
        "flop": re.compile(r"^sg13g2_sdfrbpq?_\d+$"),
        "scan_input": "SCD",
        "output": "Q",
        "flop_inverts": False,
        "buffer": re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$"),
        "inverter": re.compile(r"^sg13g2_inv_\d+$"),
        "input": "A",
        "outputs": ("X", "Y"),
    },
}

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        start = text.find(");")
        if not text.lstrip().startswith("module") or start < 0:
            raise ValueError(f"{path}: no module header")
        self.cells = {}
        self.sinks = {}
        for match in INSTANCE.finditer(text, start + 2):
            master, name, body = match.group(1), clean(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: clean(net) for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                self.sinks.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise ValueError(f"{path}: no cell instances")


def read_report(path):
    chains = []
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if not lines or lines[0][:3] != ["chain", "domain", "length"]:
        raise ValueError(f"{path}: no chain table header")
    for fields in lines[1:]:
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            raise ValueError(f"{path}: unparsed line: {' '.join(fields)}")
        chains.append({"chain": int(fields[0]), "domain": fields[1], "length": int(fields[2])})
    return chains


def next_stop(netlist, kit, net, chain):
    """Endpoints reached from net through buffers and inverters: (kind, name, inversions)."""
    stops = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            raise ValueError(f"loop through buffers at net {net}")
        seen.add(net)
        if net.startswith("scan_out["):
            stops.append(("port", net, inversions))
        for cell, pin in netlist.sinks.get(net, []):
            master, pins = netlist.cells[cell]
            if kit["flop"].match(master):
                if pin == kit["scan_input"]:
                    stops.append(("flop", cell, inversions))
            elif kit["buffer"].match(master) or kit["inverter"].match(master):
                if pin != kit["input"]:
                    continue
                out = [pins[name] for name in kit["outputs"] if name in pins]
                if len(out) != 1:
                    raise ValueError(f"{cell} ({master}) has no single output")
                queue.append((out[0], inversions + (1 if kit["inverter"].match(master) else 0)))
    return stops


def trace(netlist, kit, chain):
    net = f"scan_in[{chain}]"
    members = []
    inversions = 0
    visited = set()
    while True:
        stops = next_stop(netlist, kit, net, chain)
        if len(stops) != 1:
            where = members[-1] if members else net
            found = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
            raise ValueError(f"after {where}: expected one scan load, found {found}")
        kind, name, hops = stops[0]
        inversions += hops
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"ends on {name}")
            return members, inversions
        if name in visited:
            raise ValueError(f"loop at {name}")
        visited.add(name)
        members.append(name)
        master, pins = netlist.cells[name]
        if kit["output"] not in pins or not pins[kit["output"]]:
            raise ValueError(f"{name} has no {kit['output']} connection")
        net = pins[kit["output"]]
        if kit["flop_inverts"]:
            inversions += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include for the testbench")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--domains", default="clk:7,cfg_clk:1")
    args = parser.parse_args()
    kit = KITS[args.kit]

    problems = []
    netlist = Netlist(args.netlist)
    report = read_report(args.report)

    # REPORT AGAINST THE PLAN
    wanted = {name: int(count) for name, count in (item.split(":") for item in args.domains.split(","))}
    counted = {}
    for row in report:
        counted[row["domain"]] = counted.get(row["domain"], 0) + 1
    if [row["chain"] for row in report] != list(range(args.chains)):
        problems.append(f"report lists chains {[row['chain'] for row in report]}, expected 0..{args.chains - 1}")
    if counted != wanted:
        problems.append(f"report has chains per domain {counted}, expected {wanted}")

    # NETLIST TRACE
    rows = []
    in_chains = set()
    for chain in range(args.chains):
        expected = next((row for row in report if row["chain"] == chain), None)
        row = {"chain": chain, "domain": expected["domain"] if expected else "?",
               "expected": expected["length"] if expected else 0, "traced": 0, "inversions": 0, "readable": 0}
        try:
            members, inversions = trace(netlist, kit, chain)
            in_chains.update(members)
            row.update(traced=len(members), inversions=inversions, readable=1)
            if len(members) != row["expected"]:
                problems.append(f"chain {chain}: {len(members)} flops in the netlist, {row['expected']} in the report")
        except ValueError as error:
            problems.append(f"chain {chain}: cannot be traced: {error}")
        rows.append(row)
        print(f"trace chain {chain} {row['domain']} report {row['expected']} netlist {row['traced']} "
              f"inversions {row['inversions']} ({'odd' if row['inversions'] % 2 else 'even'})")

    flops = [name for name, (master, _) in netlist.cells.items() if kit["flop"].match(master)]
    outside = sorted(set(flops) - in_chains)
    if outside:
        problems.append(f"{len(outside)} scan flops in no chain, e.g. {outside[:3]}")
    print(f"trace: {len(flops)} scan flops, {len(in_chains)} in chains")

    # TESTBENCH INCLUDE
    def array(key):
        return ", ".join(str(row[key] if key != "inversions" else row[key] % 2) for row in rows)

    with open(args.include, "w") as stream:
        stream.write("// Generated by checks/scan_flush/trace_chains.py from the netlist and the chain report.\n")
        longest = max([1] + [row["expected"] for row in rows] + [row["traced"] for row in rows])
        stream.write(f"localparam int CHAINS = {args.chains};\n")
        stream.write(f"localparam int SHIFT_CYCLES = {3 * longest};\n")
        stream.write(f"localparam int EXPECTED_LENGTH [CHAINS] = '{{{array('expected')}}};\n")
        stream.write(f"localparam bit INVERTS [CHAINS] = '{{{array('inversions')}}};\n")
        stream.write(f"localparam bit READABLE [CHAINS] = '{{{array('readable')}}};\n")
        stream.write("localparam bit IN_CFG_CLK [CHAINS] = '{"
                     + ", ".join("1" if row["domain"] == "cfg_clk" else "0" for row in rows) + "};\n")

    for problem in problems:
        print(f"trace problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"trace problem: {error}")
        sys.exit(2)
