import time
import tomllib

import klayout.db as db

with open(settings, "rb") as stream:  # noqa: F821 (set by klayout -rd)
    rules = tomllib.load(stream)

layout = db.Layout()
layout.read(gds)  # noqa: F821
design = layout.cell(top)  # noqa: F821
if design is None:
    raise RuntimeError("no top cell %s in %s" % (top, gds))  # noqa: F821


def um(value):
    return int(round(value / layout.dbu))


grid = um(rules["grid"])


def share(region):
    return 100.0 * region.area() / die.area()


# DIE
# The die is the outline shape in the top cell. Each cell below carries its own outline on the same layer.
outline = layout.find_layer(*rules["outline"])
die_shapes = db.Region(design.shapes(outline)) if outline is not None else db.Region()
if die_shapes.count() != 1:
    raise RuntimeError("expected one die outline %s in %s, found %d"  # noqa: F821
                       % (rules["outline"], top, die_shapes.count()))  # noqa: F821
die = die_shapes.bbox()


# Opening by the minimum width removes every narrower part. One database unit is given back, so that a part of
# exactly the minimum width survives.
def opened(region, width):
    half = um(width) // 2 - 1
    return region.sized(-half).sized(half)


# Each polygon is cut into equal lengths of at most size, so that the ends of a free track leave no slivers.
def chop(region, size, space, horizontal):
    pieces = db.Region()
    for polygon in region.merged().each():
        box = polygon.bbox()
        extent = box.width() if horizontal else box.height()
        if extent <= size:
            pieces.insert(polygon)
            continue
        count = -(-(extent + space) // (size + space))
        length = (extent - (count - 1) * space) // count // grid * grid
        cuts = db.Region()
        for index in range(count):
            start = (box.left if horizontal else box.bottom) + index * (length + space)
            if horizontal:
                cuts.insert(db.Box(start, box.bottom, start + length, box.top))
            else:
                cuts.insert(db.Box(box.left, start, box.right, start + length))
        pieces += db.Region(polygon) & cuts
    return pieces


# LAYERS
print("%-10s %8s %8s %8s %8s" % ("layer", "drawn %", "fill %", "total %", "shapes"))
for layer in rules["layer"]:
    start = time.time()
    number = layer["number"]
    fill_layer = layout.layer(number, layer["datatype"])
    if not design.shapes(fill_layer).is_empty():
        raise RuntimeError("%s already holds fill on %d/%d" % (top, number, layer["datatype"]))  # noqa: F821

    # Existing shapes
    # Every datatype of the layer counts, in every cell, since pins and cell internals are metal too.
    existing = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != layer["datatype"]:
            existing += db.Region(design.begin_shapes_rec(index))
    existing.merge()
    if existing.is_empty():
        raise RuntimeError("no shapes on %s (%d) in %s" % (layer["name"], number, top))  # noqa: F821

    # Free area
    keep_out = um(layer["keep_out"])
    free = db.Region(die.enlarged(-keep_out, -keep_out)) - existing.sized(keep_out)
    if "cells" in layer:
        cells = design.begin_shapes_rec(outline)
        cells.min_depth = 1
        cells.unselect_cells(layer["cells"])
        free -= db.Region(cells).sized(keep_out)

    # Fill shapes
    size = um(layer["size"])
    space = um(layer["space"])
    horizontal = layer["direction"] == "horizontal"
    fill = opened(free, layer["width"])
    fill = opened(chop(fill, size, space, horizontal), layer["width"])
    fill = opened(chop(fill, size, space, not horizontal), layer["width"])

    # Repair
    # Free parts that touch only across a corner leave fill shapes closer than the space, or joined by a neck
    # narrower than the width. A few rounds cut out the bounding box of each such place, which keeps the fill
    # rectilinear. Shapes that still break a rule, or come nearer than the keep-out to a shape, are dropped.
    width = um(layer["width"])
    for attempt in range(8):
        faults = fill.space_check(space).polygons(1) + fill.width_check(width).polygons(1)
        if faults.is_empty():
            break
        fill = opened(fill - faults.extents().sized(space // 2), layer["width"])
    fill = fill.snapped(grid, grid)
    faults = fill.space_check(space).polygons(1) + fill.width_check(width).polygons(1)
    faults += existing.separation_check(fill, keep_out).polygons(1)
    fill -= fill.interacting(faults) + fill.non_rectilinear() + fill.with_bbox_max(size + 1, None, False)

    design.shapes(fill_layer).insert(fill)
    print("%-10s %8.2f %8.2f %8.2f %8d  %.0f s" % (
        layer["name"], share(existing), share(fill), share(existing + fill), fill.count(), time.time() - start))

layout.write(out)  # noqa: F821
print("wrote %s" % out)  # noqa: F821
