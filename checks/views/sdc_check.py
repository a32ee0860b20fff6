import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def read_slack(path):
    table = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 5:
                raise RuntimeError(f"{path}: unreadable line {line!r}")
            table[words[0]] = [None if w.upper() in ("INF", "-INF") or abs(float(w)) >= 1e29 else float(w)
                               for w in words[1:]]
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--signoff-sdc", required=True)
    parser.add_argument("--views-sdc-dir", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", default="func,shift")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    results = []

    # The integration constraints must give every port the setup slack of sign-off's constraints at the slow corner
    # and their hold slack at the fast corner, where each check binds.
    for mode in args.modes.split(","):
        for corner, side, columns in (("slow", "setup", (0, 1)), ("fast", "hold", (2, 3))):
            tag = f"sdc:{mode}:{side}"
            tables = {}
            try:
                for source in ("signoff", "views"):
                    out = os.path.join(args.work, f"{mode}_{corner}_{source}.txt")
                    if os.path.exists(out):
                        os.remove(out)
                    sdc = args.signoff_sdc if source == "signoff" else os.path.join(args.views_sdc_dir, f"wmv_{mode}.sdc")
                    environment = dict(os.environ, LEVEL=args.level, VIEW_CORNER=corner, MODE=mode, SIDE=source,
                                       SDC=sdc, NETLIST=args.netlist, OUT=out,
                                       SPEF=os.path.join(args.spef_dir, f"wmv_{corner}.spef"))
                    command = shlex.split(args.sta) + ["-no_init", "-exit", os.path.join(HERE, "sdc_timing.tcl")]
                    run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
                    log = run.stdout + run.stderr
                    with open(out.replace(".txt", ".log"), "w") as stream:
                        stream.write(log)
                    if run.returncode != 0 or "sdc_timing:" not in log or re.search(r"^Error", log, re.M):
                        raise RuntimeError(f"the {source} session failed; see {out.replace('.txt', '.log')}")
                    tables[source] = read_slack(out)
            except (RuntimeError, OSError, ValueError, subprocess.SubprocessError) as error:
                print(f"FAIL {tag}  {error}")
                results.append(False)
                continue

            signoff, views = tables["signoff"], tables["views"]
            failures = []
            if set(signoff) != set(views) or not signoff:
                failures.append(f"ports differ: {len(signoff)} and {len(views)}")
            compared = 0
            worst = (0.0, "")
            for port in sorted(set(signoff) & set(views)):
                for column in columns:
                    a, b = signoff[port][column], views[port][column]
                    if a is None and b is None:
                        continue
                    if a is None or b is None:
                        failures.append(f"{port}: sign-off {a}, integration {b}")
                        continue
                    compared += 1
                    if abs(a - b) > worst[0]:
                        worst = (abs(a - b), port)
                    if abs(a - b) > args.tolerance:
                        failures.append(f"{port} {('rise', 'fall')[column % 2]}: slack {a:g} sign-off, {b:g} integration")
            if compared == 0:
                failures.append("nothing to compare")
            results.append(not failures)
            print(f"{'PASS' if not failures else 'FAIL'} {tag}  {corner} corner, {compared} slacks, largest difference"
                  f" {worst[0]:.4g} at {worst[1] or '-'} (tolerance {args.tolerance:g})")
            for line in failures[:10]:
                print(f"    {line}")
            if len(failures) > 10:
                print(f"    ... and {len(failures) - 10} more")

    print(f"sdc: {sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
