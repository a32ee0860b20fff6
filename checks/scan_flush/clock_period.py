#!/usr/bin/env python3
import sys
import tomllib

# Prints the period in ns of a clock in a mode, as the level's locked limits give it.
if len(sys.argv) != 4:
    sys.exit("usage: clock_period.py LIMITS.toml CLOCK MODE")
path, clock, mode = sys.argv[1:]
with open(path, "rb") as stream:
    limits = tomllib.load(stream)
periods = [entry["period_ns"] for entry in limits.get("timing", {}).get("clock", [])
           if entry.get("name") in (clock, "*") and mode in entry.get("modes", [])]
if len(periods) != 1:
    sys.exit(f"clock_period.py: {len(periods)} periods for {clock} in {mode} in {path}")
print(periods[0])
