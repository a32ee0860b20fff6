# Compare the masks of the held layers between two GDS files: every datatype of a layer but text, merged over the
# whole hierarchy, so that a via's landing inside a cell's pin leaves the mask as it was.
import sys

import klayout.db as db

start_path = start
final_path = final
top_name = top
held = [(name, int(number)) for name, number in (item.split(":") for item in layers.split())]


def mask(layout, number):
    top_cell = layout.cell(top_name)
    if top_cell is None:
        sys.exit("held_layers: no top cell %s" % top_name)
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number:
            region += db.Region(top_cell.begin_shapes_rec(index))
    return region.merged()


start_layout = db.Layout()
start_layout.read(start_path)
final_layout = db.Layout()
final_layout.read(final_path)
if start_layout.dbu != final_layout.dbu:
    sys.exit("held_layers: the two files have different units")
failed = 0
for name, number in held:
    before = mask(start_layout, number)
    after = mask(final_layout, number)
    if before.is_empty() and name != "Via4":
        print("FAIL %s: no shapes on layer %d in %s" % (name, number, start_path))
        failed += 1
        continue
    difference = before ^ after
    area = difference.area() * start_layout.dbu ** 2
    if difference.is_empty():
        print("PASS %s: mask unchanged (%d polygons)" % (name, before.count()))
    else:
        box = difference.bbox().to_dtype(start_layout.dbu)
        print("FAIL %s: %d differing polygons, %.4f um2, within %s" % (name, difference.count(), area, box))
        failed += 1
print("held layers: %d of %d unchanged" % (len(held) - failed, len(held)))
sys.exit(1 if failed else 0)
