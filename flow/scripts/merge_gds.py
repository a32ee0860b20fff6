import os
import re

import klayout.db as db


def read_inputs(path):
    settings = {"lef": [], "gds": [], "pin_copy": []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key, values = words[0], words[1:]
            if key in ("lef", "gds"):
                settings[key].append(values[0])
            elif key == "pin_copy":
                settings[key].append(tuple(values))
            else:
                settings[key] = values[0]
    return settings


def layer_info(text):
    layer, datatype = text.split("/")
    return db.LayerInfo(int(layer), int(datatype))


settings = read_inputs(inputs)  # noqa: F821 (set by klayout -rd)

# READER
# The technology's LEF/DEF settings give the layer map. LEF files are named here with full paths, because the
# technology would look for them beside the DEF, and the cells' layouts replace their LEF views. Regions and
# placement blockages have no layer in the map and stay out of the stream.
technology = db.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = settings["lef"]
config.read_lef_with_def = False
config.macro_layout_files = settings["gds"]
config.macro_resolution_mode = 2
config.produce_regions = False
config.produce_placement_blockages = False
if config.map_file and not os.path.isabs(config.map_file):
    config.map_file = os.path.join(os.path.dirname(settings["tech"]), config.map_file)

layout = db.Layout()
layout.read(settings["def"], options)
top = layout.cell(settings["top"])
if top is None:
    raise RuntimeError("no top cell %s in %s" % (settings["top"], settings["def"]))

# CELLS WITHOUT A LAYOUT
# Every instantiated LEF macro must come from the cells' GDS, or the stream would hold its LEF outline only.
macros = set()
for path in settings["lef"]:
    with open(path) as stream:
        macros.update(re.findall(r"^MACRO\s+(\S+)", stream.read(), re.M))
cell_names = set()
for path in settings["gds"]:
    library = db.Layout()
    library.read(path)
    cell_names.update(cell.name for cell in library.each_cell())
used = {layout.cell(index).name for index in top.each_child_cell()}
missing = (used & macros) - cell_names
if missing:
    raise RuntimeError("cells without a layout: %s" % ", ".join(sorted(missing)[:20]))

# PORT SHAPES
for source, target in settings["pin_copy"]:
    source_index = layout.find_layer(layer_info(source))
    if source_index is None:
        continue
    target_index = layout.layer(layer_info(target))
    top.shapes(target_index).insert(top.shapes(source_index))

layout.write(settings["out"])
print("wrote %s: %d cells, top %s" % (settings["out"], layout.cells(), top.name))
