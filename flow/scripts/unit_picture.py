import collections
import re

import klayout.db as db
import klayout.lay as lay

# UNITS AND COLOURS
# A register takes the unit of the first pattern that matches its name. Names are read without the DEF's
# escapes.
UNITS = [
    # unit              register name             colour
    ("lane 0",          r"^g_lane\[0\]\.",        0x1F5FBF),
    ("lane 1",          r"^g_lane\[1\]\.",        0x21B5C9),
    ("tap input",       r"^u_tap_input\.",        0xF28E2B),
    ("sampler",         r"^u_sampler\.",          0x8C6D1F),
    ("record intake",   r"^u_record_intake\.",    0x3A9A3A),
    ("CRC check",       r"^u_crc_check\.",        0xA3D977),
    ("fold check",      r"^u_fold_check\.",       0x8E5CC2),
    ("freeze control",  r"^u_freeze_control\.",   0xD62728),
    ("register file",   r"^u_register_file\.",    0xF07FC6),
    ("register port",   r"^u_register_port\.",    0xF2C80F),
]
CLOCK = ("clock tree and gates", 0x000000)
NEUTRAL = ("repair and scan buffers, ties, other", 0x8A8A8A)
PHYSICAL = ("fill and tap cells", 0xE6E6E6)
REGION = ("lane regions", 0x404040)
SPARE = ("spare cells, framed by group", 0xFF00FF)

# CELLS AND PORTS
# Cells that the flow adds after synthesis are named after the step that made them. Tie cells, which have
# no input, are drawn with them.
REPAIR_PREFIXES = ("hold", "rebuffer", "input", "output", "fanout", "max_cap", "load_slew", "split", "wire",
                   "scan_out_buffer")
CLOCK_PIN = "CLK"
SCAN_PREFIX = "scan_"
SPARE_NAME = re.compile(r"^spare_(\d+)_")
WIDTH = 1600


def read_inputs(path):
    settings = {"lef": []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "lef":
                settings["lef"].append(words[1])
            else:
                settings[words[0]] = words[1]
    return settings


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                    pin = None
                elif pin is not None and words[0] in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1]
    return macros


# DEF
def statements(stream, section):
    words = []
    for line in stream:
        if line.startswith("END " + section):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def numbers(words):
    return [int(word) for word in words if re.fullmatch(r"-?\d+", word)]


def connections(words):
    pairs = []
    index = 0
    while index + 3 < len(words) and words[index] != "+":
        if words[index] == "(" and words[index + 3] == ")":
            pairs.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        else:
            index += 1
    return pairs


ORIENTATION = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, -1, 1, 0), "W": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}
PLACEMENT = ("PLACED", "FIXED", "COVER")


def read_def(path):
    design = {"units": 1000, "die": None, "regions": {}, "cells": {}, "pins": {}, "nets": {}}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                corners = numbers(words)
                design["die"] = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
            elif words[0] == "REGIONS":
                for statement in statements(stream, "REGIONS"):
                    corners = numbers(statement)
                    design["regions"][statement[1]] = [corners[i:i + 4] for i in range(0, len(corners), 4)]
            elif words[0] == "COMPONENTS":
                for statement in statements(stream, "COMPONENTS"):
                    at = next((i for i, word in enumerate(statement) if word in PLACEMENT), None)
                    if at is not None:
                        design["cells"][unescape(statement[1])] = {
                            "master": statement[2],
                            "origin": (int(statement[at + 2]), int(statement[at + 3])),
                            "orient": statement[at + 5],
                        }
            elif words[0] == "PINS":
                for statement in statements(stream, "PINS"):
                    at = next((i for i, word in enumerate(statement) if word in PLACEMENT), None)
                    if "SPECIAL" in statement or "LAYER" not in statement or at is None:
                        continue
                    layer = statement.index("LAYER")
                    x, y = int(statement[at + 2]), int(statement[at + 3])
                    a, b, c, d = ORIENTATION[statement[at + 5]]
                    corners = numbers(statement[layer + 2:layer + 10])
                    points = [(x + a * u + b * v, y + c * u + d * v) for u, v in (corners[0:2], corners[2:4])]
                    design["pins"][unescape(statement[1])] = {
                        "layer": statement[layer + 1],
                        "box": (min(p[0] for p in points), min(p[1] for p in points),
                                max(p[0] for p in points), max(p[1] for p in points)),
                    }
            elif words[0] == "NETS":
                for statement in statements(stream, "NETS"):
                    design["nets"][unescape(statement[1])] = {
                        "use": statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL",
                        "pins": connections(statement[2:]),
                    }
    return design


settings = read_inputs(inputs)  # noqa: F821 (set by klayout -rd)
macros = read_lef(settings["lef"])
design = read_def(settings["def"])
cells = design["cells"]

# Failures raise, because sys.exit() under klayout -zz ends with status 0.
for name, cell in cells.items():
    if cell["master"] not in macros:
        raise RuntimeError("no LEF macro %s for %s" % (cell["master"], name))

# CONNECTIVITY
inputs_of = collections.defaultdict(list)
outputs_of = collections.defaultdict(list)
driver_of = {}
sinks_of = collections.defaultdict(list)
port_net = {}
clock_nets = set()
for net_name, net in design["nets"].items():
    if net["use"] == "CLOCK":
        clock_nets.add(net_name)
    for inst, pin in net["pins"]:
        if inst == "PIN":
            port_net[pin] = net_name
        elif macros[cells[inst]["master"]]["pins"][pin]["direction"] == "OUTPUT":
            driver_of[net_name] = inst
            outputs_of[inst].append(net_name)
        else:
            inputs_of[inst].append(net_name)
            sinks_of[net_name].append(inst)

# CLASSES
patterns = [(unit, re.compile(pattern)) for unit, pattern, colour in UNITS]
unit_colours = {unit: colour for unit, pattern, colour in UNITS}
physical = set()
clock = set()
registers = {}
repair = set()
spares = collections.defaultdict(set)
for name, cell in cells.items():
    match = SPARE_NAME.match(name)
    if match:
        spares[match.group(1)].add(name)
        continue
    pins = macros[cell["master"]]["pins"]
    signals = [pin for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")]
    if not signals:
        physical.add(name)
    elif any(net in clock_nets for net in outputs_of[name]):
        clock.add(name)
    elif CLOCK_PIN in pins:
        registers[name] = next((unit for unit, pattern in patterns if pattern.search(name)), None)
    elif name.startswith(REPAIR_PREFIXES) or all(pin["direction"] == "OUTPUT" for pin in signals):
        repair.add(name)


# LOGIC BY ITS REGISTERS
# Logic takes the unit of the registers that it feeds, walked back from every register level by level. A
# cell reached from several units at the same depth takes the unit with most paths to it. Logic that feeds
# no register, such as the inverter before an output, takes the unit of the registers that drive it.
def spread(seeds, owner, forward):
    frontier = dict(seeds)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name, unit in frontier.items():
            for net in outputs_of[name] if forward else inputs_of[name]:
                if net in clock_nets:
                    continue
                for neighbour in sinks_of[net] if forward else [driver_of.get(net)]:
                    if neighbour is not None and neighbour not in owner and neighbour not in fixed:
                        votes[neighbour][unit] += 1
        frontier = {name: count.most_common(1)[0][0] for name, count in votes.items()}
        owner.update(frontier)


spare_cells = set().union(*spares.values())
fixed = set(registers) | clock | physical | spare_cells
seeds = {name: unit for name, unit in registers.items() if unit is not None}
owner = {}
spread(seeds, owner, forward=False)
spread(seeds, owner, forward=True)

missing = set(unit_colours) - set(registers.values())
if missing:
    raise RuntimeError("no registers match %s" % ", ".join(sorted(missing)))

drawn = {}
for name in cells:
    if name in spare_cells:
        drawn[name] = SPARE[0]
    elif name in physical:
        drawn[name] = PHYSICAL[0]
    elif name in clock:
        drawn[name] = CLOCK[0]
    elif name in registers:
        drawn[name] = registers[name] or NEUTRAL[0]
    elif name in repair or name not in owner:
        drawn[name] = NEUTRAL[0]
    else:
        drawn[name] = owner[name]


# PORTS BY THE UNIT THEY REACH
# A port takes the unit of the first coloured cells on its net, looking through the buffers that the flow
# added, which can stand several deep (input, output and hold buffers). Scan ports run through every unit.
def port_unit(port):
    if port.startswith(SCAN_PREFIX) or port not in port_net:
        return NEUTRAL[0]
    if port_net[port] in clock_nets:
        return CLOCK[0]
    seen = {port_net[port]}
    nets = [port_net[port]]
    while nets:
        count = collections.Counter()
        following = []
        for net in nets:
            for inst in sinks_of[net] + ([driver_of[net]] if net in driver_of else []):
                if inst in repair:
                    following.extend(inputs_of[inst] + outputs_of[inst])
                elif drawn[inst] in unit_colours:
                    count[drawn[inst]] += 1
        if count:
            return count.most_common(1)[0][0]
        nets = [net for net in following if net not in seen]
        seen.update(nets)
    return NEUTRAL[0]


port_units = {port: port_unit(port) for port in design["pins"]}

# FIGURES FOR THE LOG
x0, y0, x1, y1 = design["die"]
extras = [SPARE] if spares else []
units = list(unit_colours) + [CLOCK[0], NEUTRAL[0], PHYSICAL[0]] + [unit for unit, colour in extras]
count = collections.Counter(drawn.values())
area = collections.Counter()
for name, cell in cells.items():
    width, height = macros[cell["master"]]["size"]
    area[drawn[name]] += width * height
for unit in units:
    print("%-38s %7d cells %12.1f um2" % (unit, count[unit], area[unit]))
for region, boxes in sorted(design["regions"].items()):
    inside = collections.Counter()
    for name, cell in cells.items():
        x, y = cell["origin"]
        if drawn[name] != PHYSICAL[0] and any(rx0 <= x < rx1 and ry0 <= y < ry1 for rx0, ry0, rx1, ry1 in boxes):
            inside[drawn[name]] += 1
    print("region %s holds %s" % (region, ", ".join("%d %s" % (n, unit) for unit, n in inside.most_common())))

# LAYOUT
view = lay.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
dbu = 1.0 / design["units"]
layout.dbu = dbu
top = layout.create_cell("units")
colours = dict(unit_colours)
colours.update(dict([CLOCK, NEUTRAL, PHYSICAL, REGION] + extras))
layers = {}
for number, unit in enumerate([PHYSICAL[0], NEUTRAL[0]] + list(unit_colours) + [CLOCK[0], REGION[0]]
                              + [unit for unit, colour in extras]):
    layers[unit] = layout.layer(number + 1, 0)
text_layer = layout.layer(100, 0)

for name, cell in cells.items():
    width, height = macros[cell["master"]]["size"]
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = cell["origin"]
    box = db.Box(x, y, x + round(width * design["units"]), y + round(height * design["units"]))
    top.shapes(layers[drawn[name]]).insert(box)

die_width = x1 - x0
outline = [db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)]
top.shapes(text_layer).insert(db.Path(outline, round(die_width * 0.0008)))
for boxes in design["regions"].values():
    for box in boxes:
        top.shapes(layers[REGION[0]]).insert(db.Box(*box))

# Each spare group gets a frame, so that the groups show at the picture's scale.
frame_gap = round(die_width * 0.006)
for group, names in sorted(spares.items()):
    bounds = db.Box()
    for name in names:
        width, height = macros[cells[name]["master"]]["size"]
        x, y = cells[name]["origin"]
        bounds += db.Box(x, y, x + round(width * design["units"]), y + round(height * design["units"]))
    bounds = bounds.enlarged(frame_gap, frame_gap)
    corners = [db.Point(bounds.left, bounds.bottom), db.Point(bounds.right, bounds.bottom),
               db.Point(bounds.right, bounds.top), db.Point(bounds.left, bounds.top), db.Point(bounds.left, bounds.bottom)]
    top.shapes(layers[SPARE[0]]).insert(db.Path(corners, round(die_width * 0.0015)))

# TEXT
generator = db.TextGenerator.default_generator()
label_height = round(die_width * 0.009)


def text_width(string):
    return generator.text(string.upper(), dbu, label_height * dbu / 0.7).bbox().width()


def text(string, x, y):
    shapes = generator.text(string.upper(), dbu, label_height * dbu / 0.7)
    top.shapes(text_layer).insert(shapes.moved(x, y))


# PORTS
# Ports are drawn as ticks outside the die, a pitch wide, so that their order shows. The two layers of an
# edge alternate, and the second one gets the shorter tick.
tick = round(die_width * 0.012)
edges = {"south": [], "west": []}
for port, pin in design["pins"].items():
    edges["south" if pin["box"][1] <= y0 else "west"].append(port)
for edge, ports in edges.items():
    along = 0 if edge == "south" else 1
    ports.sort(key=lambda port: design["pins"][port]["box"][along])
    centres = [(design["pins"][port]["box"][along] + design["pins"][port]["box"][along + 2]) // 2 for port in ports]
    steps = sorted(b - a for a, b in zip(centres, centres[1:]))
    pitch = steps[len(steps) // 2] if steps else tick
    for port, centre in zip(ports, centres):
        length = tick if design["pins"][port]["layer"] == design["pins"][ports[0]]["layer"] else tick * 6 // 10
        low, high = centre - pitch // 2, centre + pitch - pitch // 2
        box = db.Box(low, y0 - length, high, y0) if edge == "south" else db.Box(x0 - length, low, x0, high)
        top.shapes(layers[port_units[port]]).insert(box)

# South ports in runs of one unit. A clock port is named just below its tick, and a wide run one row lower
# by its ports' common prefix.
runs = []
for port in edges["south"]:
    if runs and port_units[runs[-1][-1]] == port_units[port]:
        runs[-1].append(port)
    else:
        runs.append([port])
row = y0 - tick - round(label_height * 1.6)
for run in runs:
    middle = (design["pins"][run[0]]["box"][0] + design["pins"][run[-1]]["box"][2]) // 2
    if port_units[run[0]] == CLOCK[0]:
        label = " ".join(run)
        text(label, middle - text_width(label) // 2, row)
    elif design["pins"][run[-1]]["box"][2] - design["pins"][run[0]]["box"][0] > die_width * 0.05:
        prefix = run[0]
        for port in run[1:]:
            while not port.startswith(prefix):
                prefix = prefix[:-1]
        label = "%s* (%d)" % (prefix, len(run))
        text(label, middle - text_width(label) // 2, row - label_height * 2)

# Legend under the ports, in rows as wide as the die
swatch = label_height
x, y = x0, row - label_height * 4.5
for unit, colour in list(unit_colours.items()) + [CLOCK, NEUTRAL, PHYSICAL, REGION] + extras:
    width = swatch * 3 + text_width(unit)
    if x + width > x1:
        x, y = x0, y - label_height * 2
    top.shapes(layers[unit]).insert(db.Box(x, round(y), x + swatch * 2, round(y) + swatch))
    text(unit, x + swatch * 2 + swatch // 2, round(y))
    x += width + swatch * 2
text("%s placement by unit" % level, x0, y1 + label_height)  # noqa: F821 (set by klayout -rd)

# IMAGE
view.select_cell(top.cell_index(), index)
view.add_missing_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    unit = next((unit for unit, layer in layers.items() if layout.get_info(layer).layer == node.source_layer), None)
    node.fill_color = node.frame_color = colours.get(unit, 0x000000)
    node.dither_pattern = 0
    node.width = 0
    if unit == REGION[0]:
        node.dither_pattern = 1
        node.line_style = 2
        node.width = 2
    view.set_layer_properties(iterator, node)
    iterator.next()

margin = round(die_width * 0.02)
target = db.Box(x0 - margin, round(y) - margin, x1 + margin, y1 + label_height * 3).to_dtype(dbu)
height = round(WIDTH * target.height() / target.width())
view.save_image_with_options(image, WIDTH, height, 0, 2, 0, target, False)  # noqa: F821 (set by klayout -rd)
print("wrote %s, %d x %d px" % (image, WIDTH, height))  # noqa: F821
