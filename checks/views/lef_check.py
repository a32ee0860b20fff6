import argparse
import re
import sys


class ParseError(Exception):
    pass


# TECHNOLOGY AND CELL LEF
def read_tech(path):
    layers = {}
    vias = {}
    text = open(path).read()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", match.group(2), re.M | re.I)
        layers[match.group(1)] = kind.group(1).upper() if kind else "OTHER"
    for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
        vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M | re.I))
    if not layers:
        raise ParseError(f"no layers in {path}")
    return layers, vias


def read_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2), re.M)
            if not size:
                raise ParseError(f"cell {match.group(1)} in {path} has no SIZE")
            layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M))
            cells[match.group(1)] = (float(size.group(1)), float(size.group(2)), layers)
    return cells


# DEF
def section(text, name):
    match = re.search(r"^" + name + r"\s+(\d+)\s*;(.*?)^END\s+" + name + r"\b", text, re.S | re.M)
    if not match:
        return 0, []
    statements = [s.strip() for s in match.group(2).split(";")]
    statements = [s for s in statements if s]
    if len(statements) != int(match.group(1)):
        raise ParseError(f"{name}: {len(statements)} statements for a count of {match.group(1)}")
    return int(match.group(1)), statements


def orient(rect, orientation):
    x1, y1, x2, y2 = rect
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orientation not in turns:
        raise ParseError(f"unknown orientation {orientation}")
    ax, ay = turns[orientation](x1, y1)
    bx, by = turns[orientation](x2, y2)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = tokens[1]
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": set()}
    ports = [{"rects": [], "place": None}]
    i = 2
    while i < len(tokens):
        token = tokens[i]
        if token == "+" and tokens[i + 1] == "PORT":
            if ports[-1]["rects"] or ports[-1]["place"]:
                ports.append({"rects": [], "place": None})
            i += 2
        elif token == "+" and tokens[i + 1] == "DIRECTION":
            pin["direction"] = tokens[i + 2]
            i += 3
        elif token == "+" and tokens[i + 1] == "USE":
            pin["use"] = tokens[i + 2]
            i += 3
        elif token == "+" and tokens[i + 1] == "LAYER":
            layer = tokens[i + 2]
            j = tokens.index("(", i)
            x1, y1 = int(tokens[j + 1]), int(tokens[j + 2])
            x2, y2 = int(tokens[j + 5]), int(tokens[j + 6])
            if tokens[j + 3] != ")" or tokens[j + 4] != "(" or tokens[j + 7] != ")":
                raise ParseError(f"pin {name}: unreadable LAYER rectangle")
            ports[-1]["rects"].append((layer, (x1, y1, x2, y2)))
            i = j + 8
        elif token == "+" and tokens[i + 1] in ("FIXED", "PLACED", "COVER"):
            if tokens[i + 2] != "(" or tokens[i + 5] != ")":
                raise ParseError(f"pin {name}: unreadable placement")
            ports[-1]["place"] = (int(tokens[i + 3]), int(tokens[i + 4]), tokens[i + 6])
            i += 7
        elif token == "+" and tokens[i + 1] in ("NET", "SPECIAL"):
            i += 3 if tokens[i + 1] == "NET" else 2
        elif token == "+" and tokens[i + 1] in ("POLYGON", "VIA"):
            raise ParseError(f"pin {name}: {tokens[i + 1]} shapes are not read")
        else:
            raise ParseError(f"pin {name}: unexpected '{token}'")
    for port in ports:
        if port["place"] is None:
            raise ParseError(f"pin {name}: a port has no placement")
        x, y, orientation = port["place"]
        for layer, rect in port["rects"]:
            a, b, c, d = orient(rect, orientation)
            pin["shapes"].add((layer, (a + x, b + y, c + x, d + y)))
    return pin


class Extent:
    """Bounding box of what one layer holds."""

    def __init__(self):
        self.box = None

    def add(self, x1, y1, x2=None, y2=None):
        x2 = x1 if x2 is None else x2
        y2 = y1 if y2 is None else y2
        if self.box is None:
            self.box = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
        else:
            b = self.box
            self.box = [min(b[0], x1, x2), min(b[1], y1, y2), max(b[2], x1, x2), max(b[3], y1, y2)]


def read_routes(statements, layers, vias, extents, kind):
    route_words = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        i = 0
        layer = None
        last = None
        while i < len(tokens):
            token = tokens[i]
            if token in route_words and (token == "NEW" or tokens[i - 1] == "+"):
                layer = tokens[i + 1]
                if layer not in layers:
                    raise ParseError(f"{kind} {tokens[1]}: unknown layer {layer}")
                last = None
                i += 2
            elif token == "+" and tokens[i + 1] in ("RECT", "POLYGON") and tokens[i + 2] in layers:
                shape_layer = tokens[i + 2]
                j = i + 3
                while j < len(tokens) and tokens[j] == "(":
                    extents.setdefault(shape_layer, Extent()).add(int(tokens[j + 1]), int(tokens[j + 2]))
                    j += 4
                i = j
            elif token == "+" and tokens[i + 1] in ("SHAPE", "STYLE", "MASK") and layer is not None:
                i += 3
            elif token == "+":
                layer = None
                i += 1
            elif layer is None:
                i += 1
            elif token == "(":
                end = tokens.index(")", i)
                values = tokens[i + 1:end]
                if len(values) < 2:
                    raise ParseError(f"{kind} {tokens[1]}: unreadable point")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                extents.setdefault(layer, Extent()).add(x, y)
                i = end + 1
            elif token == "RECT" and tokens[i + 1] == "(":
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
                extents.setdefault(layer, Extent()).add(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
                i += 7
            elif token == "VIRTUAL":
                i += 1
            elif token in vias:
                if last is None:
                    raise ParseError(f"{kind} {tokens[1]}: via {token} without a point")
                for via_layer in vias[token]:
                    extents.setdefault(via_layer, Extent()).add(*last)
                i += 1
            elif re.fullmatch(r"-?\d+", token) or token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
                i += 1
            elif tokens[i - 1] in ("TAPERRULE", "SHAPE", "MASK", "STYLE"):
                i += 1
            else:
                raise ParseError(f"{kind} {tokens[1]}: unexpected '{token}' on {layer}")


def read_def(path, layers, tech_vias, cells):
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not die:
        raise ParseError("no UNITS or DIEAREA")
    corners = [tuple(int(v) for v in p) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) != 2:
        raise ParseError("the die is not a rectangle")
    design = {"units": int(units.group(1)), "die": corners[0] + corners[1], "pins": {}, "extents": {}}

    vias = dict(tech_vias)
    for statement in section(text, "VIAS")[1]:
        name = statement.split()[1]
        found = set(re.findall(r"\+\s*RECT\s+(\S+)", statement))
        rule_layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if rule_layers:
            found |= set(rule_layers.groups())
        if not found:
            raise ParseError(f"via {name} has no layers")
        vias[name] = found

    for statement in section(text, "PINS")[1]:
        pin = parse_pin(statement)
        design["pins"][pin["name"]] = pin
        for layer, rect in pin["shapes"]:
            design["extents"].setdefault(layer, Extent()).add(*rect)

    for statement in section(text, "COMPONENTS")[1]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        master = tokens[2]
        if master not in cells:
            raise ParseError(f"component {tokens[1]}: no LEF for {master}")
        place = [k for k in range(len(tokens)) if tokens[k] in ("PLACED", "FIXED", "COVER")]
        if not place:
            raise ParseError(f"component {tokens[1]} is not placed")
        k = place[0]
        x, y, orientation = int(tokens[k + 2]), int(tokens[k + 3]), tokens[k + 5]
        width, height, cell_layers = cells[master]
        w, h = round(width * design["units"]), round(height * design["units"])
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        for layer in cell_layers:
            design["extents"].setdefault(layer, Extent()).add(x, y, x + w, y + h)

    read_routes(section(text, "SPECIALNETS")[1], layers, vias, design["extents"], "special net")
    read_routes(section(text, "NETS")[1], layers, vias, design["extents"], "net")
    return design


# ABSTRACT
def read_abstract(path, units):
    lines = open(path).read().splitlines()
    abstract = {"first": lines[0] if lines else "", "pins": {}, "obstructions": {}, "size": None, "origin": (0, 0)}
    to_dbu = lambda value: round(float(value) * units)
    macros = [line for line in lines if re.match(r"\s*MACRO\s", line)]
    if len(macros) != 1:
        raise ParseError(f"{len(macros)} macros in the abstract")
    abstract["name"] = macros[0].split()[1]
    pin = None
    layer = None
    in_obstructions = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        if head == "SIZE":
            abstract["size"] = (to_dbu(words[1]), to_dbu(words[3]))
        elif head == "ORIGIN":
            abstract["origin"] = (to_dbu(words[1]), to_dbu(words[2]))
        elif head == "CLASS" and pin is None and not in_obstructions:
            abstract["class"] = words[1]
        elif head == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
            abstract["pins"][words[1]] = pin
        elif head == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif head == "USE" and pin is not None:
            pin["use"] = words[1]
        elif head == "OBS":
            in_obstructions = True
        elif head == "LAYER" and (pin is not None or in_obstructions):
            layer = words[1]
        elif head == "RECT" and (pin is not None or in_obstructions):
            values = words[3:] if words[1] == "MASK" else words[1:]
            if values[4:] != [";"] or layer is None:
                raise ParseError(f"abstract line {number}: unreadable RECT")
            rect = tuple(to_dbu(v) for v in values[:4])
            if in_obstructions:
                abstract["obstructions"].setdefault(layer, []).append(rect)
            else:
                pin["shapes"].add((layer, rect))
        elif head in ("POLYGON", "VIA"):
            raise ParseError(f"abstract line {number}: {head} shapes are not read")
        elif head == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            pin = None
            layer = None
        elif head == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
            layer = None
    return abstract


def covered(box, rects):
    """True if the rectangles cover the box, edges included."""
    x1, y1, x2, y2 = box
    clipped = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in rects]
    clipped = [r for r in clipped if r[0] <= r[2] and r[1] <= r[3]]
    if x1 == x2 or y1 == y2:
        return any(a <= x1 and c >= x2 and b <= y1 and d >= y2 for a, b, c, d in rects)
    xs = sorted({x1, x2} | {r[0] for r in clipped} | {r[2] for r in clipped})
    ys = sorted({y1, y2} | {r[1] for r in clipped} | {r[3] for r in clipped})
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if not any(a <= cx <= c and b <= cy <= d for a, b, c, d in clipped):
                return False
    return True


# CHECKS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--top", default="wmv")
    args = parser.parse_args()

    results = []

    def report(item, failures):
        results.append(not failures)
        print(f"{'PASS' if not failures else 'FAIL'} lef:{item}")
        for line in failures[:10]:
            print(f"    {line}")
        if len(failures) > 10:
            print(f"    ... and {len(failures) - 10} more")

    try:
        layers, tech_vias = read_tech(args.tech_lef)
        cells = read_cells(args.cell_lef)
        design = read_def(args.def_file, layers, tech_vias, cells)
        abstract = read_abstract(args.lef, design["units"])
    except (ParseError, OSError, ValueError, IndexError) as error:
        print(f"FAIL lef:read  {error}")
        return 1
    units = design["units"]
    um = lambda value: f"{value / units:g}"

    # HEADER AND OUTLINE
    report("header", [] if re.match(r"# Generated by 'make (eco-|lock-)?views", abstract["first"])
           else [f"first line: {abstract['first']!r}"])
    x1, y1, x2, y2 = design["die"]
    failures = []
    if (x1, y1) != (0, 0) or abstract["origin"] != (0, 0):
        failures.append(f"die origin ({um(x1)}, {um(y1)}), abstract origin {abstract['origin']}")
    if abstract["size"] != (x2 - x1, y2 - y1):
        size = abstract["size"] or (0, 0)
        failures.append(f"size {um(size[0])} x {um(size[1])} against the die's {um(x2 - x1)} x {um(y2 - y1)}")
    if abstract["name"] != args.top or abstract.get("class") != "BLOCK":
        failures.append(f"macro {abstract['name']} of class {abstract.get('class')}")
    report("outline", failures)

    # SIGNAL PINS
    def signal(pins):
        return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    built, written = signal(design["pins"]), signal(abstract["pins"])
    failures = [f"{name} missing" for name in sorted(set(built) - set(written))]
    failures += [f"{name} not in the DEF" for name in sorted(set(written) - set(built))]
    for name in sorted(set(built) & set(written)):
        if built[name]["direction"] != written[name]["direction"]:
            failures.append(f"{name}: {written[name]['direction']} against {built[name]['direction']}")
        if built[name]["shapes"] != written[name]["shapes"]:
            shown = lambda shapes: ", ".join(f"{l} ({um(a)} {um(b)}) ({um(c)} {um(d)})" for l, (a, b, c, d) in sorted(shapes))
            failures.append(f"{name}: {shown(written[name]['shapes'])} against {shown(built[name]['shapes'])}")
    print(f"    {len(built)} signal pins in the DEF, {len(written)} in the abstract")
    report("signal_pins", failures if built else ["no signal pins in the DEF"])

    # SUPPLY PINS
    failures = []
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if not {pin["use"] for pin in supplies.values()} >= {"POWER", "GROUND"}:
        failures.append("the DEF lacks a power or a ground pin")
    for name, pin in sorted(supplies.items()):
        other = abstract["pins"].get(name)
        if other is None:
            failures.append(f"{name} missing")
            continue
        if other["use"] != pin["use"]:
            failures.append(f"{name}: use {other['use']} against {pin['use']}")
        if other["shapes"] != pin["shapes"]:
            failures.append(f"{name}: {len(other['shapes'])} shapes differ from the DEF's {len(pin['shapes'])}")
        off_layer = sorted({layer for layer, rect in other["shapes"] if layer != args.supply_layer})
        if off_layer or not other["shapes"]:
            failures.append(f"{name}: shapes on {off_layer or 'no layer'}, not only on {args.supply_layer}")
        print(f"    {name}: {len(other['shapes'])} shapes on {args.supply_layer}")
    report("supply_pins", failures)

    # OBSTRUCTIONS
    failures = []
    for layer, extent in sorted(design["extents"].items()):
        rects = abstract["obstructions"].get(layer, [])
        if not rects:
            failures.append(f"{layer}: used by the block, not obstructed")
        elif not covered(tuple(extent.box), rects):
            failures.append(f"{layer}: the obstruction leaves part of ({um(extent.box[0])} {um(extent.box[1])})"
                            f" ({um(extent.box[2])} {um(extent.box[3])}) open")
    for layer, rects in sorted(abstract["obstructions"].items()):
        if layer not in layers:
            failures.append(f"{layer}: not a layer of the technology")
        for a, b, c, d in rects:
            if a < 0 or b < 0 or c > x2 - x1 or d > y2 - y1:
                failures.append(f"{layer}: obstruction ({um(a)} {um(b)}) ({um(c)} {um(d)}) leaves the outline")
    print(f"    {len(design['extents'])} layers used: {' '.join(sorted(design['extents']))}")
    report("obstructions", failures)

    print(f"lef: {sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
