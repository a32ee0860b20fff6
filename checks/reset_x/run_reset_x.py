#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# Lines the testbench prints for a clean run; any FAIL line or a missing one fails.
EXPECTED = [
    r"PASS 4 of 4 outputs unknown at the start",
    r"PASS freeze known in \d+ samples",
    r"PASS fault known in \d+ samples",
    r"PASS reg_ack known in \d+ samples",
    r"PASS reg_rdata known in \d+ samples",
    r"PASS \d+ register reads acknowledged",
]


def main():
    parser = argparse.ArgumentParser(usage="run_reset_x.py OPTIONS -- SIMULATE...")
    parser.add_argument("--name", required=True, help="level and design, for the verdict line")
    parser.add_argument("--models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sources", required=True, nargs="+")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("simulate", nargs="+", help="simulator command that reads WORK/files.f")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)

    for path in [args.models] + args.sources:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"RESET X FAIL {args.name}: missing {path}")
            return 1

    with open(os.path.join(args.work, "files.f"), "w") as stream:
        stream.write(f"-v {os.path.abspath(args.models)}\n")
        for path in args.sources:
            stream.write(f"{os.path.abspath(path)}\n")
        stream.write(f"{os.path.join(HERE, 'reset_x_tb.sv')}\n")

    problems = []
    log_path = os.path.join(args.work, "sim.log")
    try:
        with open(log_path, "w") as log:
            exit_code = subprocess.run(args.simulate, stdout=log, stderr=subprocess.STDOUT,
                                       timeout=args.timeout).returncode
        if exit_code != 0:
            problems.append(f"simulation exit code {exit_code}")
    except subprocess.TimeoutExpired:
        problems.append(f"simulation timed out after {args.timeout} s")

    with open(log_path) as stream:
        lines = [line.rstrip() for line in stream]
    for line in lines:
        if line.startswith(("PASS ", "FAIL ", "unknown ", "no reg_ack")):
            print(f"  {line}")
        if line.startswith("FAIL "):
            problems.append(line[5:])
    for pattern in EXPECTED:
        if not any(re.match(pattern, line) for line in lines):
            problems.append(f"no line '{pattern}'")

    seconds = time.time() - start
    if problems:
        print(f"RESET X FAIL {args.name} in {seconds:.1f} s: {'; '.join(problems)}")
        return 1
    print(f"RESET X PASS {args.name} in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
