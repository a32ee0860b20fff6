"""Endpoint slack of the flow against sign-off's, worst endpoints first, for the timing correlation record."""
import argparse
import csv
import hashlib
import json
import os
import statistics
import sys

KITS = {
    "wmv_asap7": "asap7",
    "wmv_asap7_1200": "asap7",
    "wmv_ihp": "ihp",
    "wmv_asap7_eco": "asap7",
    "wmv_ihp_eco": "ihp",
    "wmv_ihp_spares": "ihp",
}
CORNERS = {
    "asap7": {"slow": "SS", "fast": "FF"},
    "ihp": {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"},
}
UNIT_TO_NS = {"asap7": 1e-3, "ihp": 1.0}


def read_flow(path, scale):
    slack = {}
    with open(path) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if len(row) != 4:
                sys.exit(f"{path}: unparsed line {row}")
            corner, side, value, pin = row
            key = (corner, side, pin)
            slack[key] = min(slack.get(key, float("inf")), float(value) * scale)
    return slack


def read_signoff(path):
    slack = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                sys.exit(f"{path}: unparsed slack line {line!r}")
            side, role, value, pin = fields[1], fields[2], float(fields[4]), fields[5]
            slack[(side, pin)] = min(slack.get((side, pin), float("inf")), value)
    if not slack:
        sys.exit(f"{path}: no endpoint slack")
    return slack


# Sign-off's run must have read the layout that the flow's slack comes from, or the two time different layouts.
def check_layout(signoff, def_file):
    report = os.path.join(os.path.dirname(os.path.dirname(os.path.normpath(signoff))), "report.json")
    with open(report) as stream:
        inputs = json.load(stream)["inputs"]
    path = os.path.relpath(def_file)
    if path not in inputs:
        sys.exit(f"{report}: sign-off's run read no {path}")
    with open(def_file, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    if inputs[path] != digest:
        sys.exit(f"{report}: sign-off's run read another {path} (sha256 {inputs[path][:12]}, now {digest[:12]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", required=True, help="flow_slack.tsv of slack_dump.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of one mode")
    parser.add_argument("--def", dest="def_file", help="the final DEF, which sign-off's run must have read")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.level not in KITS:
        sys.exit(f"level {args.level} is not one of {', '.join(KITS)}")
    kit = KITS[args.level]
    if args.def_file:
        check_layout(args.signoff, args.def_file)
    flow = read_flow(args.flow, UNIT_TO_NS[kit])
    lines = []
    summary = []
    for corner, signoff_corner in CORNERS[kit].items():
        signoff = read_signoff(f"{args.signoff}/{signoff_corner}/sta.tsv")
        for side, check in (("max", "setup"), ("min", "hold")):
            ends = sorted((value, pin) for (s, pin), value in signoff.items() if s == side)[: args.count]
            gaps = []
            lines.append(f"{args.level} {check} at {corner} ({signoff_corner}), worst {args.count} sign-off endpoints, ns")
            lines.append(f"{'sign-off':>9} {'flow':>9} {'gap':>8}  endpoint")
            for value, pin in ends:
                own = flow.get((corner, side, pin))
                if own is None:
                    lines.append(f"{value:9.4f} {'-':>9} {'-':>8}  {pin}")
                    continue
                gaps.append(value - own)
                lines.append(f"{value:9.4f} {own:9.4f} {value - own:8.4f}  {pin}")
            if not gaps:
                sys.exit(f"no endpoint of sign-off's {check} list at {corner} is in the flow's report")
            lines.append("")
            summary.append((corner, check, min(gaps), statistics.mean(gaps), max(gaps), len(gaps)))

    with open(args.out, "w") as stream:
        stream.write(f"{'corner':6} {'check':5} {'min gap':>8} {'mean':>8} {'max':>8} {'ends':>4}\n")
        for corner, check, low, mean, high, count in summary:
            stream.write(f"{corner:6} {check:5} {low:8.4f} {mean:8.4f} {high:8.4f} {count:4}\n")
        stream.write("\n" + "\n".join(lines) + "\n")
    print(open(args.out).read().split("\n\n")[0])


if __name__ == "__main__":
    main()
