#!/usr/bin/env python3
"""Writes a netlist with every register clone (SOURCE_copyN) folded back into its source.

The clone's loads move to the source's output of the same pin, and the clone is removed. The equivalence proof then
takes the folded netlist as its base: the folded netlist against the RTL, and the cloned netlist against the folded
one, each clone mapped onto its source.
"""

import argparse
import re

STATEMENT = re.compile(r"^(\s*)(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--outputs", nargs="+", default=["Q", "QN"], help="register output pins")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    instances = {}
    for match in STATEMENT.finditer(text):
        master, name = match.group(2), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(4))}
        instances[name.lstrip("\\")] = (match, master, pins)

    clones = sorted(name for name in instances if re.search(r"_copy\d+$", name))
    if not clones:
        raise SystemExit("declone: no register clones in the netlist")
    renamed = {}
    for clone in clones:
        source = re.sub(r"_copy\d+$", "", clone)
        if source not in instances:
            raise SystemExit(f"declone: clone {clone} has no source")
        clone_pins, source_pins = instances[clone][2], instances[source][2]
        for pin in arguments.outputs:
            if pin in clone_pins:
                if pin not in source_pins:
                    raise SystemExit(f"declone: {source} has no {pin} net")
                renamed[clone_pins[pin]] = source_pins[pin]

    dropped = {instances[clone][0].span() for clone in clones}

    def word(net):
        return net + " " if net.startswith("\\") else net

    def fold(match):
        if match.span() in dropped:
            return ""
        body = CONNECTION.sub(
            lambda pin: f".{pin.group(1)}({word(renamed.get(pin.group(2).strip(), pin.group(2).strip()))})", match.group(4))
        return match.group(0).replace(match.group(4), body, 1)

    folded = STATEMENT.sub(fold, text)
    for net, source in renamed.items():
        folded = re.sub(rf"(assign\s+\S+\s*=\s*){re.escape(net)}(\s*;)", lambda found: found.group(1) + word(source) + found.group(2), folded)
    left = [clone for clone in clones if re.search(rf"\s\\?{re.escape(clone)}\s*\(", folded)]
    if left:
        raise SystemExit(f"declone: clones left: {left[:3]}")
    with open(arguments.out, "w") as stream:
        stream.write(folded)
    print(f"declone: {len(clones)} clones folded into their sources, {len(renamed)} nets moved")


if __name__ == "__main__":
    main()
