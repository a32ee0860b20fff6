#!/usr/bin/env python3
"""Touched endpoints before and after the metal-only ECO, with and without the metal fill."""

import argparse
import csv
import sys


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("eco_endpoint_table: %s is empty" % path)
    return {row["endpoint"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    if set(before) != set(after):
        sys.exit("eco_endpoint_table: the two listings name different endpoints")
    lines = ["# Touched endpoints, slow-corner setup and fast-corner hold in ns, functional mode, before and after the",
             "# lock, each with the metal fill of its own GDS (without fill in brackets).",
             "%-52s %17s %17s %17s %17s" % ("endpoint", "setup before", "setup after", "hold before", "hold after")]
    for endpoint in sorted(before, key=lambda name: float(after[name]["setup_with_fill"])):
        b, a = before[endpoint], after[endpoint]
        lines.append("%-52s %7s (%7s) %7s (%7s) %7s (%7s) %7s (%7s)" % (
            endpoint, b["setup_with_fill"], b["setup_without_fill"], a["setup_with_fill"], a["setup_without_fill"],
            b["hold_with_fill"], b["hold_without_fill"], a["hold_with_fill"], a["hold_without_fill"]))
    worst_setup = min(float(row["setup_with_fill"]) for row in after.values())
    worst_hold = min(float(row["hold_with_fill"]) for row in after.values())
    lines.append("# after, with fill: worst setup %.4f ns, worst hold %.4f ns" % (worst_setup, worst_hold))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
