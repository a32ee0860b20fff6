#!/usr/bin/env python3
"""Splice the routed nets of the metal-only ECO's scratch session into the patched DEF."""

import argparse
import collections
import re
import sys


# ACCESS VIAS
# Metal1 is held, so every Via1 of a routed net must leave the layer's shapes as they were: at a pin that had a
# via before the change, the via goes back to that place and kind; at a pin that had none, it takes a kind and
# place whose Metal1 lies inside the pin. A Metal2 patch over both landings joins it to the router's wire.
def read_lef_rects(paths):
    vias = {}
    pins = collections.defaultdict(list)
    sizes = {}
    for path in paths:
        via = macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1 or words[0] == "Via" and len(words) > 1:
                via = words[1]
                vias[via] = {}
            elif words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and via and layer in ("Metal1", "Metal2"):
                vias[via][layer] = tuple(float(v) for v in words[1:5])
            elif words[0] == "RECT" and macro and pin and layer == "Metal1":
                pins[(macro, pin)].append(tuple(float(v) for v in words[1:5]))
    return vias, pins, sizes


# A patch wider than this (DEF units) may reach another net's Metal2, so the router's via stays.
PATCH_LIMIT = 700

WIRE_WIDTH = 200                         # Metal2 wire width and twice its end extension, DEF units


def metal2_box(vias, kind, point, dbu):
    x1, y1, x2, y2 = (round(v * dbu) for v in vias[kind]["Metal2"])
    return (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)


def segment_end(entry, point):
    # The far end of the shortest Metal2 segment of the net that ends at the point.
    ends = []
    for x1, y1, x2, y2 in re.findall(r"Metal2 \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", entry):
        a = (int(x1), int(y1))
        b = (int(x1 if x2 == "*" else x2), int(y1 if y2 == "*" else y2))
        if a == point:
            ends.append(b)
        elif b == point:
            ends.append(a)
    if not ends:
        return None
    return min(ends, key=lambda end: abs(end[0] - point[0]) + abs(end[1] - point[1]))


VIA_STATEMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )Metal1 \( (\d+) (\d+) \) (Via1\w*)(.*)$")


def old_vias(text):
    found = []
    for match in re.finditer(r"Metal1 \( (\d+) (\d+) \) (Via1\w*)", text):
        found.append(((int(match.group(1)), int(match.group(2))), match.group(3)))
    return found


def fix_vias(name, entry, components, vias, pins, sizes, dbu, start_vias):
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    shapes = {}
    for inst, pin in connections:
        inst = inst.replace("\\", "")
        if inst == "PIN":
            continue
        if inst not in components:
            sys.exit("eco_splice: %s has no cell %s" % (name, inst))
        shapes[(inst, pin)] = pin_rects(components[inst], pin, pins, sizes, dbu)
    counts = collections.Counter()
    lines = []
    patches = []
    for line in entry.split("\n"):
        match = VIA_STATEMENT.match(line)
        if not match:
            lines.append(line)
            continue
        head, x, y, via, tail = match.groups()
        point = (int(x), int(y))
        owners = [key for key, rects in shapes.items() if inside(point, rects)]
        if len(owners) != 1:
            sys.exit("eco_splice: the Via1 of %s at %s lies on %d of its pins" % (name, point, len(owners)))
        rects = shapes[owners[0]]
        before = [(place, kind) for place, kind in start_vias if inside(place, rects)]
        before = [item for item in before if abs(item[0][0] - point[0]) + abs(item[0][1] - point[1]) <= PATCH_LIMIT]
        if before:
            target = min(before, key=lambda item: abs(item[0][0] - point[0]) + abs(item[0][1] - point[1]))
            counts["kept" if target == (point, via) else "restored"] += 1
            if target != (point, via):
                print("eco_splice: %s Via1 at %s %s back to %s %s" % (name, point, via, target[0], target[1]))
        elif pad_inside(via, point, rects, vias, dbu):
            target = (point, via)
            counts["inside"] += 1
        else:
            candidates = []
            for kind in sorted(k for k in vias if k.startswith("Via1") and "Metal1" in vias[k]):
                x1, y1, x2, y2 = (round(v * dbu) for v in vias[kind]["Metal1"])
                for r in rects:
                    if r[2] - r[0] < x2 - x1 or r[3] - r[1] < y2 - y1:
                        continue
                    cx = min(max(point[0], r[0] - x1), r[2] - x2)
                    cy = min(max(point[1], r[1] - y1), r[3] - y2)
                    candidates.append((abs(cx - point[0]) + abs(cy - point[1]), (cx, cy), kind))
            if not candidates:
                sys.exit("eco_splice: no Via1 of %s fits inside its pin %s/%s" % (name, *owners[0]))
            _, place, kind = min(candidates)
            target = (place, kind)
            counts["fitted"] += 1
        (tx, ty), kind = target
        lines.append("%sMetal1 ( %d %d ) %s%s" % (head, tx, ty, kind, tail))
        if (tx, ty) != point:
            # One Metal2 rectangle over both landings and the router's first Metal2 segment from its via, with the
            # Via2 at that segment's far end: a smaller patch leaves notches and slivers beside the wire.
            boxes = [metal2_box(vias, via, point, dbu), metal2_box(vias, kind, (tx, ty), dbu)]
            far = segment_end(entry, point)
            if far is not None:
                half = WIRE_WIDTH // 2
                boxes.append((min(point[0], far[0]) - half, min(point[1], far[1]) - half,
                              max(point[0], far[0]) + half, max(point[1], far[1]) + half))
                for cut in re.findall(r"Metal2 \( %d %d \) (Via2\w*)" % far, entry):
                    boxes.append(metal2_box(vias, cut, far, dbu))
            left = min(b[0] for b in boxes) - tx
            bottom = min(b[1] for b in boxes) - ty
            right = max(b[2] for b in boxes) - tx
            top = max(b[3] for b in boxes) - ty
            patches.append("      NEW Metal2 ( %d %d ) RECT ( %d %d %d %d )" % (tx, ty, left, bottom, right, top))
            # Wires inside the rectangle join the two landings in the net's topology too, which the extraction
            # follows; a rectangle alone leaves the restored via an island there.
            if tx != point[0]:
                patches.append("      NEW Metal2 ( %d %d ) ( %d * )" % (tx, ty, point[0]))
            if ty != point[1]:
                patches.append("      NEW Metal2 ( %d %d ) ( * %d )" % (point[0], ty, point[1]))
    text = "\n".join(lines)
    if patches:
        end = text.rstrip().rfind(";")
        text = text[:end].rstrip() + "\n" + "\n".join(patches) + " ;" + text[end + 1:]
    return text, counts


def read_components(text):
    components = {}
    size = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             text, re.M):
        components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                        match.group(5))
    return components


def pin_rects(component, pin, pins, sizes, dbu):
    master, x, y, orient = component
    width, height = sizes[master]
    rects = []
    for x1, y1, x2, y2 in pins.get((master, pin), []):
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        else:
            sys.exit("eco_splice: orientation %s of %s" % (orient, master))
        rects.append(tuple(round(v * dbu) for v in (box[0], box[1], box[2], box[3])) )
        rects[-1] = (rects[-1][0] + x, rects[-1][1] + y, rects[-1][2] + x, rects[-1][3] + y)
    return rects


def inside(point, rects):
    return any(r[0] <= point[0] <= r[2] and r[1] <= point[1] <= r[3] for r in rects)


def pad_inside(via, point, rects, vias, dbu):
    x1, y1, x2, y2 = vias[via]["Metal1"]
    pad = (point[0] + round(x1 * dbu), point[1] + round(y1 * dbu), point[0] + round(x2 * dbu), point[1] + round(y2 * dbu))
    return any(r[0] <= pad[0] and r[1] <= pad[1] and pad[2] <= r[2] and pad[3] <= r[3] for r in rects)


def net_section(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("eco_splice: no NETS section")
    return start, end


def net_entries(body):
    # One entry per net, from its "- name" line to the line that ends with ";".
    entries = []
    current = []
    for line in body.splitlines(keepends=True):
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append("".join(current))
            current = []
    if current:
        sys.exit("eco_splice: a net entry does not end")
    return entries


def entry_name(entry):
    match = re.match(r"\s*-\s+(\S+)", entry)
    if not match:
        sys.exit("eco_splice: unparsed net entry %r" % entry[:80])
    return match.group(1).replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file with one changed net name a line")
    parser.add_argument("--layers", required=True, help="layers and cuts that the routed nets may use")
    parser.add_argument("--start", required=True, help="the layout before the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    changed = {line.strip() for line in open(args.nets) if line.strip()}
    allowed = set(args.layers.split())

    routed_text = open(args.routed).read()
    start, end = net_section(routed_text)
    routed = {}
    for entry in net_entries(routed_text[start.end():end.start()]):
        name = entry_name(entry)
        if name in changed:
            routed[name] = entry
    missing = changed - set(routed)
    if missing:
        sys.exit("eco_splice: not routed: %s" % " ".join(sorted(missing)))

    # Every routed net keeps to the allowed layers and cuts.
    for name, entry in routed.items():
        if "+ ROUTED" not in entry:
            sys.exit("eco_splice: %s has no routing" % name)
        for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\([^\n]*)", entry):
            via = re.match(r"\([^)]*\)\s+(\w+)\s*$", rest.strip().rstrip(";").strip())
            if via and not via.group(1).startswith("RECT"):
                cut = re.match(r"(Via\d|TopVia\d)", via.group(1))
                if not cut or cut.group(1) not in allowed:
                    sys.exit("eco_splice: %s uses the via %s" % (name, via.group(1)))
            elif layer not in allowed:
                sys.exit("eco_splice: %s is wired on %s" % (name, layer))

    patched_text = open(args.patched).read()
    vias, pins, sizes = read_lef_rects(args.lef)
    components = read_components(patched_text)
    start_text = open(args.start).read()
    start_start, start_end = net_section(start_text)
    start_vias = old_vias(start_text[start_start.end():start_end.start()])
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", patched_text, re.M).group(1))
    totals = collections.Counter()
    for name in list(routed):
        routed[name], counts = fix_vias(name, routed[name], components, vias, pins, sizes, dbu, start_vias)
        totals.update(counts)
    print("eco_splice: Via1 at pins: %s" % ", ".join("%d %s" % (totals[k], k) for k in ("kept", "restored", "inside", "fitted")))
    start, end = net_section(patched_text)
    entries = net_entries(patched_text[start.end():end.start()])
    spliced = 0
    for index, entry in enumerate(entries):
        name = entry_name(entry)
        if name not in changed:
            continue
        if "+ ROUTED" in entry:
            sys.exit("eco_splice: %s is still routed in the patched DEF" % name)
        old_pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]))
        new_pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routed[name].split("+")[0]))
        if old_pins != new_pins:
            sys.exit("eco_splice: %s connects other pins in the two DEFs" % name)
        entries[index] = routed[name]
        spliced += 1
    if spliced != len(changed):
        sys.exit("eco_splice: %d of %d changed nets found in the patched DEF" % (spliced, len(changed)))
    with open(args.out, "w") as handle:
        handle.write(patched_text[:start.end()] + "".join(entries) + patched_text[end.start():])
    print("eco_splice: %d nets spliced" % spliced)


if __name__ == "__main__":
    main()
