#!/usr/bin/env python3
"""Writes the [frozen] except list of an ECO configuration from the ECO stage's change report.

The released cells that the ECO removes are the dead gates of the replaced logic, named in the report as
'removed: NAME'. With --check the configuration's list must equal the report's, so that a changed sweep is seen.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    removed = sorted(line.split(":", 1)[1].strip() for line in open(arguments.report) if line.startswith("removed:"))
    if not removed:
        raise SystemExit(f"except: no removed cells in {arguments.report}")
    text = open(arguments.config).read()
    match = re.search(r"^except = \[(.*?)\]\n", text, re.S | re.M)
    if arguments.check:
        listed = sorted(re.findall(r'"([^"]+)"', match.group(1))) if match else []
        if listed != removed:
            print(f"except: {arguments.config} lists {len(listed)} removed cells, the ECO removed {len(removed)}; "
                  f"run make eco-except", file=sys.stderr)
            sys.exit(1)
        print(f"except: {len(removed)} removed cells listed")
        return
    lines = []
    for start in range(0, len(removed), 8):
        lines.append("  " + ", ".join(f'"{name}"' for name in removed[start:start + 8]) + ",")
    block = "except = [\n" + "\n".join(lines) + "\n]\n"
    if match:
        text = text[:match.start()] + block + text[match.end():]
    else:
        text = re.sub(r"^(keep = .*\n)", lambda found: found.group(1) + block, text, count=1, flags=re.M)
    open(arguments.config, "w").write(text)
    print(f"except: {len(removed)} removed cells written to {arguments.config}")


if __name__ == "__main__":
    main()
