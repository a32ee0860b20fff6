#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trace_chains  # noqa: E402

# Each case spoils a copy of the netlist or of the chain report in one way that the flush must catch.
CASES = ("swapped_scan_inputs", "gate_test_enable_low", "length_off_by_one")
GATE_TEST_PIN = {"asap7": ("ICG", "SE"), "ihp": ("sg13g2_slgcp", "SCE")}


def instance_span(text, name):
    simple = re.fullmatch(r"[A-Za-z_][\w$]*", name)
    match = re.search(r"\s" + (re.escape(name) + r"\s*\(" if simple else re.escape("\\" + name) + r"\s"), text)
    if not match:
        raise ValueError(f"instance {name} not found")
    return match.start(), text.index(";", match.start())


def swap_scan_inputs(text, kit, netlist):
    """Swap the scan inputs of the 101st flop of chain 0 and the 301st of chain 1."""
    pin = re.escape(trace_chains.KITS[kit]["scan_input"])
    first = trace_chains.trace(netlist, trace_chains.KITS[kit], 0)[0][100]
    second = trace_chains.trace(netlist, trace_chains.KITS[kit], 1)[0][300]
    spans = sorted(instance_span(text, name) for name in (first, second))
    connections = []
    for begin, end in spans:
        found = list(re.finditer(r"\." + pin + r"\(([^()]*)\)", text[begin:end]))
        if len(found) != 1:
            raise ValueError(f"{len(found)} {pin} connections at {text[begin:begin + 80]}")
        connections.append((begin + found[0].start(1), begin + found[0].end(1), found[0].group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = connections
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    print(f"spoil: scan inputs of {first} (chain 0) and {second} (chain 1) swapped")
    return text


def tie_gate_test_enable(text, kit):
    prefix, pin = GATE_TEST_PIN[kit]
    pattern = re.compile(r"^\s*" + prefix + r"\w*\s+[^;]*;", re.M)
    spoilt, count = pattern.subn(lambda m: re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b0)", m.group(0)), text)
    if count == 0:
        raise ValueError("no clock gate found")
    print(f"spoil: test enable of {count} clock gates tied low")
    return spoilt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=CASES)
    parser.add_argument("--kit", required=True, choices=sorted(trace_chains.KITS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True, help="folder for the spoilt netlist.v and chains.txt")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    netlist_out = os.path.join(args.out, "netlist.v")
    report_out = os.path.join(args.out, "chains.txt")

    if args.case == "length_off_by_one":
        shutil.copyfile(args.netlist, netlist_out)
        with open(args.report) as stream:
            lines = stream.read().splitlines()
        fields = lines[4].split()
        fields[2] = str(int(fields[2]) + 1)
        lines[4] = " ".join(fields)
        print(f"spoil: chain {fields[0]} expected one flop longer, {fields[2]}")
        with open(report_out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        return 0

    with open(args.netlist) as stream:
        text = stream.read()
    if args.case == "swapped_scan_inputs":
        text = swap_scan_inputs(text, args.kit, trace_chains.Netlist(args.netlist))
    else:
        text = tie_gate_test_enable(text, args.kit)
    with open(netlist_out, "w") as stream:
        stream.write(text)
    shutil.copyfile(args.report, report_out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
