import tomllib

import klayout.db as db

with open(settings, "rb") as stream:  # noqa: F821 (set by klayout -rd)
    rules = tomllib.load(stream)

layout = db.Layout()
layout.read(gds)  # noqa: F821
design = layout.cell(top)  # noqa: F821
if design is None:
    raise RuntimeError("no top cell %s in %s" % (top, gds))  # noqa: F821

outline = layout.find_layer(*rules["outline"])
die_shapes = db.Region(design.shapes(outline)) if outline is not None else db.Region()
if die_shapes.count() != 1:
    raise RuntimeError("expected one die outline %s in %s, found %d"  # noqa: F821
                       % (rules["outline"], top, die_shapes.count()))  # noqa: F821
die = die_shapes.bbox()


def share(region):
    return 100.0 * region.area() / die.area()


# FILL SHAPES AND DENSITY
# The fill lies flat in the top cell on each layer's fill datatype. Its polygons are cut into rectangles, since
# the layout tool takes fill as boxes. Density counts every other datatype of the layer as drawn metal, in every
# cell, as the fill script does.
print("%-10s %8s %8s %8s %8s" % ("layer", "drawn %", "fill %", "total %", "boxes"))
with open(shapes, "w") as listing:  # noqa: F821
    for layer in rules["layer"]:
        number = layer["number"]
        fill_index = layout.find_layer(number, layer["datatype"])
        fill = db.Region(design.shapes(fill_index)) if fill_index is not None else db.Region()
        if fill.is_empty():
            raise RuntimeError("no fill on %s (%d/%d) in %s" % (
                layer["name"], number, layer["datatype"], top))  # noqa: F821

        drawn = db.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == number and info.datatype != layer["datatype"]:
                drawn += db.Region(design.begin_shapes_rec(index))
        drawn.merge()

        count = 0
        for polygon in fill.each():
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                if not piece.is_box():
                    raise RuntimeError("fill on %s is not rectilinear near %s" % (layer["name"], piece.bbox()))
                box = piece.bbox().to_dtype(layout.dbu)
                listing.write("%s %.4f %.4f %.4f %.4f\n" % (layer["name"], box.left, box.bottom, box.right, box.top))
                count += 1

        print("%-10s %8.2f %8.2f %8.2f %8d" % (
            layer["name"], share(drawn), share(fill), share(drawn + fill), count))

print("wrote %s" % shapes)  # noqa: F821
