import collections
import csv
import os
import re

import klayout.db as db
import klayout.lay as lay

# CLASSES AND COLOURS
CELLS = ("cells", 0xDCDCDC)
WIRING = ("other nets, Metal2 to Metal4, inset only", 0xEBEBEB)
FREE = ("spare cell, free", 0xF2B8F2)
USED = ("spare cell, used by the ECO", 0xFF8C00)
MARK = ("used spare in the die view", 0xFF8C00)
GROUP = ("spare group", 0xB000B0)
ROUTES = [("Metal2", 0x1F5FBF), ("Metal3", 0x2CA02C), ("Metal4", 0xD62728)]
VIAS = ("Via1 to Via3", 0x000000)
WINDOW = ("inset window", 0x000000)
# Neighbouring spares merge in the inset unless their outlines are drawn darker
OUTLINED = {USED[0]: 0x9A4A00, MARK[0]: 0x9A4A00, FREE[0]: 0xC880C8}
CUTS = ["Via1", "Via2", "Via3"]
# Drawing order, from the bottom
CLASSES = [CELLS, WIRING, FREE, USED] + ROUTES + [VIAS, MARK, GROUP, WINDOW]

SPARE_NAME = re.compile(r"^spare_(\d+)_")
ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ROUTE_WORDS = ("(", "NEW", "RECT", "VIRTUAL", "MASK", "+", ";")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIDTH = 1600


# INPUTS
# Failures raise, because sys.exit() under klayout -zz ends with status 0.
def existing(path):
    if not os.path.isfile(path):
        raise RuntimeError("missing input %s" % path)
    return path


def read_inputs(path):
    settings = {"lef": []}
    with open(existing(path)) as stream:
        for line in stream:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "lef":
                settings["lef"].append(existing(words[1]))
            else:
                settings[words[0]] = words[1]
    if "def" not in settings or not settings["lef"]:
        raise RuntimeError("%s names no DEF or no LEF" % path)
    existing(settings["def"])
    return settings


def unescape(name):
    return name.replace("\\", "")


# LEF
# A macro without signal pins is a fill or decap cell.
def read_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "signals": 0}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "USE" and words[1] in ("SIGNAL", "CLOCK", "ANALOG"):
                    macro["signals"] += 1
    return macros


# LAYOUT FROM THE DEF
# Routing only, with each shape's net and each cell's instance name as property 1. Vias come in as cells of
# their own, which carry no net, so the vias of the drawn nets are found from the DEF text below.
def read_layout(settings):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = settings["lef"]
    config.read_lef_with_def = False
    config.net_property_name = 1
    config.instance_property_name = 1
    for producer in ("regions", "placement_blockages", "special_routing", "pins", "lef_pins", "obstructions",
                     "blockages", "labels", "lef_labels", "fills", "cell_outlines"):
        setattr(config, "produce_" + producer, False)
    layout = db.Layout()
    layout.read(settings["def"], options)
    return layout, config.via_cellname_prefix


def layer_index(layout, name):
    index = layout.find_layer(db.LayerInfo(name))
    if index is None:
        raise RuntimeError("no layer %s in the layout read from the DEF" % name)
    return index


def net_shapes(layout, names):
    top = layout.top_cell()
    found = {layer: db.Region() for layer, colour in ROUTES}
    length = collections.Counter()
    seen = set()
    for layer, colour in ROUTES:
        for shape in top.shapes(layer_index(layout, layer)).each():
            net = shape.property(1)
            if net in names:
                found[layer].insert(shape.polygon)
                seen.add(net)
                if shape.is_path():
                    length[layer] += shape.path.length()
    return found, length, seen


# Routing statements of the named nets, as (via, x, y) for every via placed on them. A coordinate given as '*'
# repeats the one before.
def read_vias(path, names):
    vias = collections.defaultdict(list)
    statement = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words and words[0] == "-":
                name = unescape(words[1])
                statement = [] if name in names else None
            if statement is not None:
                statement.extend(words)
                if words and words[-1] == ";":
                    vias[name] = statement_vias(statement)
                    statement = None
    return vias


def statement_vias(words):
    found = []
    routing = False
    point = ["0", "0"]
    index = 0
    while index < len(words):
        word = words[index]
        index += 1
        if word == "+":
            routing = words[index] in ROUTE_KEYWORDS
        elif routing and word == "RECT":
            index = words.index(")", index) + 1
        elif routing and word == "(":
            point = [new if new != "*" else old for new, old in zip(words[index:index + 2], point)]
            index = words.index(")", index) + 1
            if words[index] == "MASK":
                index += 2
            if words[index] not in ROUTE_WORDS:
                if words[index + 1] in ORIENTATIONS:
                    raise RuntimeError("via %s is placed with an orientation, which is not drawn" % words[index])
                found.append((words[index], int(point[0]), int(point[1])))
                index += 1
    return found


# ECO INPUTS
base_settings = read_inputs(base)  # noqa: F821 (set by klayout -rd)
eco_settings = read_inputs(eco)  # noqa: F821
macros = read_macros(eco_settings["lef"])
layout, via_prefix = read_layout(eco_settings)
source = layout.top_cell()
units = round(1.0 / layout.dbu)

with open(existing(nets)) as stream:  # noqa: F821
    rerouted = {line.strip() for line in stream if line.strip()}
used = {}
with open(existing(mapping)) as stream:  # noqa: F821
    for row in csv.DictReader(line for line in stream if not line.startswith("#")):
        used[row["instance"]] = row
if not rerouted or not used:
    raise RuntimeError("no rerouted net in %s or no used spare in %s" % (nets, mapping))  # noqa: F821

# CELLS
cells = {}
for instance in source.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    master = instance.cell.name
    if master not in macros:
        raise RuntimeError("no LEF macro %s for %s" % (master, name))
    width, height = macros[master]["size"]
    cells[name] = (master, instance.trans * db.Box(0, 0, round(width * units), round(height * units)))

groups = collections.defaultdict(list)
for name, (master, box) in cells.items():
    match = SPARE_NAME.match(name)
    if match:
        groups[match.group(1)].append(name)
for name, row in sorted(used.items()):
    if name not in cells:
        raise RuntimeError("used spare %s is not in %s" % (name, eco_settings["def"]))
    match = SPARE_NAME.match(name)
    if match is None or match.group(1) != row["group"]:
        raise RuntimeError("used spare %s is listed in group %s" % (name, row["group"]))
used_groups = sorted({row["group"] for row in used.values()})

# WIRING
routes, lengths, seen = net_shapes(layout, rerouted)
missing = rerouted - seen
if missing:
    raise RuntimeError("rerouted nets without Metal2 to Metal4 wiring in %s: %s"
                       % (eco_settings["def"], ", ".join(sorted(missing))))

# The same nets in the production layout, for the log
released = read_layout(base_settings)[0]
old_lengths, old_seen = net_shapes(released, rerouted)[1:]

# Vias between the changed masks, by their cut shapes
via_places = read_vias(eco_settings["def"], rerouted)
cuts = db.Region()
via_count = collections.Counter()
for net, places in via_places.items():
    for name, x, y in places:
        cell = layout.cell(via_prefix + name)
        if cell is None:
            raise RuntimeError("no via %s for net %s" % (name, net))
        for cut in CUTS:
            shapes = cell.shapes(layer_index(layout, cut))
            if not shapes.is_empty():
                cuts.insert(db.Region(shapes).moved(x, y))
                via_count[cut] += shapes.size()

dbu = layout.dbu
print("spare groups              %7d, %d spare cells" % (len(groups), sum(len(names) for names in groups.values())))
print("used spares               %7d in groups %s" % (len(used), ", ".join(used_groups)))
print("rerouted nets             %7d, %d of them present in the production layout"
      % (len(rerouted), len(old_seen)))
for layer, colour in ROUTES:
    print("%-7s wiring              %9.1f um (production layout %9.1f um)"
          % (layer, lengths[layer] * dbu, old_lengths[layer] * dbu))
for cut in CUTS:
    print("%-7s cuts              %7d" % (cut, via_count[cut]))

# GEOMETRY
die_box = db.Box()
with open(eco_settings["def"]) as stream:
    for line in stream:
        if line.startswith("DIEAREA"):
            corners = [int(word) for word in re.findall(r"-?\d+", line)]
            die_box = db.Box(min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
            break
if die_box.empty():
    raise RuntimeError("no DIEAREA in %s" % eco_settings["def"])
x0, y0, x1, y1 = die_box.left, die_box.bottom, die_box.right, die_box.top
die_width = x1 - x0
die_height = y1 - y0

group_boxes = {}
for group, names in groups.items():
    bounds = db.Box()
    for name in names:
        bounds += cells[name][1]
    group_boxes[group] = bounds

# INSET WINDOW
# The window spans the groups that hold the used spares, with a margin, so that the new gates and their short
# nets show at true size. Wiring that leaves it still shows in the die view.
window = db.Box()
for group in used_groups:
    window += group_boxes[group]
window = window.enlarged(round(max(window.width(), window.height()) * 0.12))
window &= die_box
wiring = db.Region()
for layer, colour in ROUTES:
    wiring += routes[layer]
inside = (wiring & db.Region(window)).area()
print("inset window              %s um, holds %.0f%% of the rerouted wiring's area"
      % (window.to_dtype(dbu), 100.0 * inside / max(1, wiring.area())))

# LAYOUT
view = lay.LayoutView()
index = view.create_layout(True)
target_layout = view.cellview(index).layout()
target_layout.dbu = dbu
top = target_layout.create_cell("lock")
layers = {name: target_layout.layer(number + 1, 0) for number, (name, colour) in enumerate(CLASSES)}
text_layer = target_layout.layer(100, 0)

cell_region = db.Region()
free_region = db.Region()
used_region = db.Region()
for name, (master, box) in cells.items():
    if name in used:
        used_region.insert(box)
    elif SPARE_NAME.match(name):
        free_region.insert(box)
    elif macros[master]["signals"]:
        cell_region.insert(box)
other_wiring = db.Region()
for layer, colour in ROUTES:
    other_wiring += db.Region(source.shapes(layer_index(layout, layer))) - routes[layer]


def frame(box, layer, width):
    corners = [db.Point(box.left, box.bottom), db.Point(box.right, box.bottom), db.Point(box.right, box.top),
               db.Point(box.left, box.top), db.Point(box.left, box.bottom)]
    top.shapes(layer).insert(db.Path(corners, width))


# Die view. The new wiring and the used spares are drawn wider than they are, or they vanish at this scale,
# and the spares above the wiring.
line = round(die_width * 0.0008)
top.shapes(layers[CELLS[0]]).insert(cell_region)
top.shapes(layers[FREE[0]]).insert(free_region)
for layer, colour in ROUTES:
    top.shapes(layers[layer]).insert(routes[layer].sized(round(die_width * 0.0006)))
top.shapes(layers[MARK[0]]).insert(used_region.sized(round(die_width * 0.0012)))
group_gap = round(die_width * 0.004)
for group, box in group_boxes.items():
    frame(box.enlarged(group_gap, group_gap), layers[GROUP[0]], round(line * 1.5))
frame(die_box, text_layer, line)
frame(window, layers[WINDOW[0]], line * 2)

# Inset below the die at true size. Wires and vias are widened by about a pixel, which is wider than a
# Metal2 wire at this scale.
gap = round(die_height * 0.14)
scale = min(die_height * 1.2 / window.height(), die_width * 0.62 / window.width())
inset_top = y0 - gap
transform = db.ICplxTrans(scale, 0, False, x0 - round(window.left * scale), inset_top - round(window.top * scale))
clip = db.Region(window)
for name, region in ((CELLS[0], cell_region), (WIRING[0], other_wiring), (FREE[0], free_region),
                     (USED[0], used_region)):
    top.shapes(layers[name]).insert((region & clip).transformed(transform))
pixel = die_width * 1.04 / WIDTH / scale
for layer, colour in ROUTES:
    top.shapes(layers[layer]).insert((routes[layer].sized(round(pixel * 0.6)) & clip).transformed(transform))
top.shapes(layers[VIAS[0]]).insert((cuts.sized(round(pixel)) & clip).transformed(transform))
inset = transform * window
for group, box in group_boxes.items():
    framed = box.enlarged(round(die_width * 0.0015), round(die_width * 0.0015))
    if window.contains(framed.p1) and window.contains(framed.p2):
        frame(transform * framed, layers[GROUP[0]], line)
frame(inset, layers[WINDOW[0]], line * 2)

# TEXT
generator = db.TextGenerator.default_generator()
label_height = round(die_width * 0.009)


def text(string, x, y):
    shapes = generator.text(string.upper(), dbu, label_height * dbu / 0.7)
    top.shapes(text_layer).insert(shapes.moved(round(x), round(y)))


def text_width(string):
    return generator.text(string.upper(), dbu, label_height * dbu / 0.7).bbox().width()


text("%s: %d spares used (groups %s) and %d nets rerouted on Metal2 to Metal4"  # noqa: F821
     % (level, len(used), ", ".join(used_groups), len(rerouted)), x0, y1 + label_height)  # noqa: F821
text("inset", window.left, window.top + label_height // 2)
text("inset around groups %s, %.1f x %.1f um" % (", ".join(used_groups), window.width() * dbu, window.height() * dbu),
     inset.left, inset.top + label_height // 2)
for group, box in group_boxes.items():
    framed = transform * box.enlarged(round(die_width * 0.0015), round(die_width * 0.0015))
    if inset.contains(framed.p1) and inset.contains(framed.p2):
        text("group " + group, framed.left, framed.top + label_height // 3)

# A used flop is named by its function, below its group
for name, row in sorted(used.items()):
    if row["kind"] == "flop":
        box = transform * cells[name][1]
        framed = transform * group_boxes[row["group"]].enlarged(round(die_width * 0.0015), round(die_width * 0.0015))
        text(row["function"], box.left, framed.bottom - label_height * 1.5)

# Legend beside the inset
swatch = label_height
x = inset.right + swatch * 4
y = inset.top - swatch * 2
counts = {USED[0]: len(used), FREE[0]: sum(len(names) for names in groups.values()) - len(used),
          GROUP[0]: len(groups)}
entries = [USED, FREE, GROUP] + ROUTES + [VIAS, CELLS, WIRING, WINDOW]
rerouted_entries = [name for name, colour in ROUTES + [VIAS]]
for name, colour in entries:
    label = "%s (%d)" % (name, counts[name]) if name in counts else name
    if name in rerouted_entries:
        label = "rerouted nets, %s" % name
    if name in (GROUP[0], WINDOW[0]):
        frame(db.Box(x, y, x + swatch * 2, y + swatch), layers[name], line * 2)
    else:
        top.shapes(layers[name]).insert(db.Box(x, y, x + swatch * 2, y + swatch))
    text(label, x + swatch * 3, y)
    y -= swatch * 2.2
text("fill and decap cells not drawn", x, y)

# Used spares of each group by kind, wrapped to the legend's width
y -= swatch * 3.3
right = x1 + round(die_width * 0.015)
for group in used_groups:
    kinds = sorted(row["kind"] for row in used.values() if row["group"] == group)
    words = ["group %s, %d used:" % (group, len(kinds))] + kinds
    line_words = []
    for word in words:
        if line_words and x + text_width(" ".join(line_words + [word])) > right:
            text(" ".join(line_words), x, y)
            y -= swatch * 1.6
            line_words = ["  "]
        line_words.append(word)
    text(" ".join(line_words), x, y)
    y -= swatch * 2.2

# IMAGE
view.select_cell(top.cell_index(), index)
view.add_missing_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
colours = dict(CLASSES)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    name = next((name for name, layer in layers.items()
                 if target_layout.get_info(layer).layer == node.source_layer), None)
    node.fill_color = node.frame_color = colours.get(name, 0x000000)
    node.dither_pattern = 0
    node.width = 0
    if name in OUTLINED:
        node.frame_color = OUTLINED[name]
        node.width = 1
    view.set_layer_properties(iterator, node)
    iterator.next()

margin = round(die_width * 0.02)
bottom = min(inset.bottom, round(y))
target = db.Box(x0 - margin, bottom - margin, x1 + margin, y1 + label_height * 3).to_dtype(dbu)
height = round(WIDTH * target.height() / target.width())
# One sample a pixel: smoothing the inset's wiring doubles the file.
view.save_image_with_options(image, WIDTH, height, 0, 1, 0, target, False)  # noqa: F821 (set by klayout -rd)
print("wrote %s, %d x %d px" % (image, WIDTH, height))  # noqa: F821
