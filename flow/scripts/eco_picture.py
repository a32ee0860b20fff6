import os
import re

import klayout.db as db
import klayout.lay as lay

# CLASSES AND COLOURS
KEPT = ("released cell kept", 0xD2D2D2)
PATCH = ("added by the patch", 0xD62728)
REPAIR = ("added by repair", 0x2CA02C)
REMOVED = ("released cell removed", 0x1048C8)
CORE = ("core", 0x404040)
WINDOW = ("inset window", 0x000000)
CLASSES = [KEPT, PATCH, REPAIR, REMOVED, CORE, WINDOW]

PATCH_PREFIX = "eco_cell_"
WIDTH = 1600


# INPUTS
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
# A macro without signal pins is a fill, tap or decap cell.
def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        current = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": (0.0, 0.0), "signals": 0}
                    macros[words[1]] = current
                elif words[0] == "SITE" and len(words) == 2:
                    current = {"size": (0.0, 0.0)}
                    sites[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "USE" and "signals" in current and words[1] in ("SIGNAL", "CLOCK", "ANALOG"):
                    current["signals"] += 1
    return macros, sites


# DEF
# Only the header and the components are read.
def read_def(path):
    design = {"units": 1000, "die": None, "rows": [], "cells": {}}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                corners = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                       int(words[11]), int(words[12])))
            elif words[0] == "COMPONENTS":
                statement = []
                for line in stream:
                    if line.startswith("END COMPONENTS"):
                        return design
                    statement.extend(line.split())
                    if statement and statement[-1] == ";":
                        at = next((i for i, word in enumerate(statement) if word in ("PLACED", "FIXED")), None)
                        if at is not None:
                            design["cells"][unescape(statement[1])] = {
                                "master": statement[2],
                                "origin": (int(statement[at + 2]), int(statement[at + 3])),
                                "orient": statement[at + 5],
                            }
                        statement = []
    raise RuntimeError("no COMPONENTS section in %s" % path)


base_settings = read_inputs(base)  # noqa: F821 (set by klayout -rd)
eco_settings = read_inputs(eco)  # noqa: F821
macros, sites = read_lef(base_settings["lef"] + eco_settings["lef"])
released = read_def(base_settings["def"])
patched = read_def(eco_settings["def"])

removed_listed = set()
with open(existing(changes)) as stream:  # noqa: F821
    for line in stream:
        words = line.split()
        if len(words) == 2 and words[0] == "removed:":
            removed_listed.add(unescape(words[1]))

# Failures raise, because sys.exit() under klayout -zz ends with status 0.
for design in (released, patched):
    for name, cell in design["cells"].items():
        if cell["master"] not in macros:
            raise RuntimeError("no LEF macro %s for %s" % (cell["master"], name))


def logical(cells):
    return {name for name, cell in cells.items() if macros[cell["master"]]["signals"]}


# CHANGES
old = logical(released["cells"])
new = logical(patched["cells"])
kept = old & new
removed = old - new
added = new - old
patch = {name for name in added if name.startswith(PATCH_PREFIX)}
repair = added - patch
moved = {name for name in kept if released["cells"][name]["origin"] != patched["cells"][name]["origin"]}
resized = {name for name in kept if released["cells"][name]["master"] != patched["cells"][name]["master"]}

print("released cells            %7d" % len(old))
print("ECO cells                 %7d" % len(new))
print("kept                      %7d (%d moved, %d resized)" % (len(kept), len(moved), len(resized)))
print("added by the patch        %7d" % len(patch))
print("added by repair           %7d" % len(repair))
print("removed                   %7d (%d listed in %s)" % (len(removed), len(removed_listed), changes))  # noqa: F821
print("fill and tap cells left out %5d" % (len(patched["cells"]) - len(new)))

if not added:
    raise RuntimeError("no added cell in %s against %s" % (eco_settings["def"], base_settings["def"]))
if removed != removed_listed:
    raise RuntimeError("%d removed cells differ from the change report, such as %s"
                       % (len(removed ^ removed_listed), sorted(removed ^ removed_listed)[0]))
if released["die"] != patched["die"]:
    raise RuntimeError("die area changed from %s to %s" % (released["die"], patched["die"]))


# GEOMETRY
def cell_box(cell):
    width, height = macros[cell["master"]]["size"]
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = cell["origin"]
    return db.Box(x, y, x + round(width * patched["units"]), y + round(height * patched["units"]))


boxes = {KEPT[0]: [cell_box(patched["cells"][name]) for name in kept],
         PATCH[0]: [cell_box(patched["cells"][name]) for name in patch],
         REPAIR[0]: [cell_box(patched["cells"][name]) for name in repair],
         REMOVED[0]: [cell_box(released["cells"][name]) for name in removed]}

x0, y0, x1, y1 = patched["die"]
die_width = x1 - x0
die_height = y1 - y0
core = db.Box()
for site, x, y, count_x, count_y, step_x, step_y in patched["rows"]:
    width, height = sites[site]["size"] if site in sites else (0.0, 0.0)
    core += db.Box(x, y, x + max(count_x * step_x, round(width * patched["units"])),
                   y + max(count_y * step_y, round(height * patched["units"])))

# INSET WINDOW
# The window spans the changes between their 2nd and 98th percentile on each axis, so that a stray repair
# buffer near a port does not stretch it over the whole die. Cells outside it still show in the die view.
changed = boxes[PATCH[0]] + boxes[REPAIR[0]] + boxes[REMOVED[0]]
centres_x = sorted(box.center().x for box in changed)
centres_y = sorted(box.center().y for box in changed)


def percentile(values, fraction):
    return values[round(fraction * (len(values) - 1))]


window = db.Box(percentile(centres_x, 0.02), percentile(centres_y, 0.02),
                percentile(centres_x, 0.98), percentile(centres_y, 0.98))
window = window.enlarged(round(max(window.width(), window.height(), die_width * 0.05) * 0.08))
window = (window & core) if core.contains(window.center()) else window
inside = sum(1 for box in changed if window.contains(box.center()))
print("inset window              %s um, holds %d of %d changed cells"
      % (window.to_dtype(1.0 / patched["units"]), inside, len(changed)))

# LAYOUT
view = lay.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
dbu = 1.0 / patched["units"]
layout.dbu = dbu
top = layout.create_cell("eco")
layers = {name: layout.layer(number + 1, 0) for number, (name, colour) in enumerate(CLASSES)}
text_layer = layout.layer(100, 0)

# Die view. Added and removed cells are drawn no smaller than a few pixels, or they vanish among the kept ones.
# Repair cells are few and can lie far from the patch, so they get twice that size.
marks = {KEPT[0]: 0.0, PATCH[0]: 0.003, REPAIR[0]: 0.006, REMOVED[0]: 0.003}
for name, shapes in boxes.items():
    mark = round(die_width * marks[name])
    for box in shapes:
        box = box.enlarged(max(0, (mark - box.width()) // 2), max(0, (mark - box.height()) // 2))
        top.shapes(layers[name]).insert(box)


def frame(box, layer, width):
    corners = [db.Point(box.left, box.bottom), db.Point(box.right, box.bottom), db.Point(box.right, box.top),
               db.Point(box.left, box.top), db.Point(box.left, box.bottom)]
    top.shapes(layer).insert(db.Path(corners, width))


line = round(die_width * 0.0008)
frame(db.Box(x0, y0, x1, y1), text_layer, line)
top.shapes(layers[CORE[0]]).insert(core)
frame(window, layers[WINDOW[0]], line * 2)

# Inset below the die at true cell sizes
gap = round(die_height * 0.12)
scale = min(die_height * 1.1 / window.height(), die_width * 0.62 / window.width())
inset_top = y0 - gap
transform = db.ICplxTrans(scale, 0, False, x0 - round(window.left * scale), inset_top - round(window.top * scale))
for name, shapes in boxes.items():
    for box in shapes:
        clipped = box & window
        if not clipped.empty() and clipped.area() > 0:
            top.shapes(layers[name]).insert(transform * clipped)
inset = transform * window
frame(inset, layers[WINDOW[0]], line * 2)
top.shapes(layers[CORE[0]]).insert(transform * (core & window))

# TEXT
generator = db.TextGenerator.default_generator()
label_height = round(die_width * 0.009)


def text(string, x, y):
    shapes = generator.text(string.upper(), dbu, label_height * dbu / 0.7)
    top.shapes(text_layer).insert(shapes.moved(round(x), round(y)))


text("%s: %d cells added (%d by the patch, %d by repair), %d released cells removed"  # noqa: F821
     % (level, len(added), len(patch), len(repair), len(removed)), x0, y1 + label_height)  # noqa: F821
text("inset", window.left, window.top + label_height // 2)
text("inset, %.1f x %.1f um" % (window.width() * dbu, window.height() * dbu), inset.left,
     inset.top + label_height // 2)

# Legend beside the inset
swatch = label_height
x = inset.right + swatch * 4
y = inset.top - swatch * 2
counts = {KEPT[0]: len(kept), PATCH[0]: len(patch), REPAIR[0]: len(repair), REMOVED[0]: len(removed)}
for name, colour in CLASSES:
    label = "%s (%d)" % (name, counts[name]) if name in counts else name
    if name == WINDOW[0]:
        frame(db.Box(x, y, x + swatch * 2, y + swatch), layers[name], line * 2)
    else:
        top.shapes(layers[name]).insert(db.Box(x, y, x + swatch * 2, y + swatch))
    text(label, x + swatch * 3, y)
    y -= swatch * 2.2
text("fill and tap cells not drawn", x, y)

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
    name = next((name for name, layer in layers.items() if layout.get_info(layer).layer == node.source_layer), None)
    node.fill_color = node.frame_color = colours.get(name, 0x000000)
    node.dither_pattern = 0
    node.width = 0
    if name == REMOVED[0]:
        node.dither_pattern = 1
        node.width = 1
    elif name == CORE[0]:
        node.dither_pattern = 1
        node.line_style = 2
        node.width = 2
    view.set_layer_properties(iterator, node)
    iterator.next()

margin = round(die_width * 0.02)
bottom = min(inset.bottom, round(y))
target = db.Box(x0 - margin, bottom - margin, x1 + margin, y1 + label_height * 3).to_dtype(dbu)
height = round(WIDTH * target.height() / target.width())
view.save_image_with_options(image, WIDTH, height, 0, 2, 0, target, False)  # noqa: F821 (set by klayout -rd)
print("wrote %s, %d x %d px" % (image, WIDTH, height))  # noqa: F821
