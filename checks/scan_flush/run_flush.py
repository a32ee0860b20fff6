#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CHAIN_LINE = re.compile(r"^(PASS|FAIL) chain (\d+) ")


def main():
    parser = argparse.ArgumentParser(usage="run_flush.py OPTIONS -- SIMULATE...")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("simulate", nargs="+", help="simulator command that reads WORK/files.f")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    problems = []

    # INPUTS
    for path in (args.netlist, args.report, args.models):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"SCAN FLUSH FAIL {args.level}: missing {path}")
            return 1

    # NETLIST TRACE
    include = os.path.join(args.work, "chains.svh")
    if os.path.exists(include):
        os.remove(include)
    trace = subprocess.run([sys.executable, os.path.join(HERE, "trace_chains.py"), "--kit", args.kit,
                            "--netlist", args.netlist, "--report", args.report, "--include", include,
                            "--chains", str(args.chains)], capture_output=True, text=True)
    with open(os.path.join(args.work, "trace.log"), "w") as stream:
        stream.write(trace.stdout + trace.stderr)
    print(trace.stdout + trace.stderr, end="")
    if trace.returncode != 0:
        problems.append("netlist trace")
    if not os.path.exists(include):
        print(f"SCAN FLUSH FAIL {args.level}: the chains could not be read")
        return 1

    # SIMULATION
    with open(os.path.join(args.work, "files.f"), "w") as stream:
        stream.write(f"+incdir+{os.path.abspath(args.work)}\n")
        stream.write(f"-v {os.path.abspath(args.models)}\n")
        stream.write(f"{os.path.abspath(args.netlist)}\n")
        stream.write(f"{os.path.join(HERE, 'scan_flush_tb.sv')}\n")
    log_path = os.path.join(args.work, "sim.log")
    try:
        with open(log_path, "w") as log:
            simulation = subprocess.run(args.simulate, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        exit_code = simulation.returncode
    except subprocess.TimeoutExpired:
        exit_code = None
        problems.append(f"simulation timed out after {args.timeout} s")
    if exit_code not in (0, None):
        problems.append(f"simulation exit code {exit_code}")

    # VERDICT PER CHAIN
    verdicts = {}
    with open(log_path) as stream:
        for line in stream:
            match = CHAIN_LINE.match(line)
            if match:
                chain = int(match.group(2))
                if chain in verdicts:
                    problems.append(f"chain {chain} reported twice")
                verdicts[chain] = match.group(1)
                print(line.rstrip())
    for chain in range(args.chains):
        if chain not in verdicts:
            print(f"FAIL chain {chain} no result in {log_path}")
            verdicts[chain] = "FAIL"
    failed = sorted(chain for chain, verdict in verdicts.items() if verdict != "PASS")
    if failed:
        problems.append(f"chains {failed} failed")

    seconds = time.time() - start
    if problems:
        print(f"SCAN FLUSH FAIL {args.level} in {seconds:.1f} s: {'; '.join(problems)}")
        return 1
    print(f"SCAN FLUSH PASS {args.level}: {args.chains} chains in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
