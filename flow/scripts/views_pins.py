import csv
import re
import sys

def_file, out_file = sys.argv[1:3]
text = open(def_file).read()
units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
die = [int(v) for v in re.findall(r"-?\d+", re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
if len(die) != 4:
    sys.exit(f"views_pins: the die of {def_file} is not a rectangle")
pins_text = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
statements = [s.strip() for s in pins_text.group(2).split(";") if s.strip()]
if len(statements) != int(pins_text.group(1)):
    sys.exit(f"views_pins: {len(statements)} pins for a count of {pins_text.group(1)}")

# PINS
# Pin shapes are drawn about their placement; every pin here has one port and north orientation.
rows = []
for statement in statements:
    name = statement.split()[1]
    if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
        continue
    shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    places = re.findall(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
    if len(shapes) != 1 or len(places) != 1 or places[0][2] != "N":
        sys.exit(f"views_pins: pin {name} has {len(shapes)} shapes and {len(places)} placements")
    layer, x1, y1, x2, y2 = shapes[0][0], *(int(v) for v in shapes[0][1:])
    x, y = int(places[0][0]), int(places[0][1])
    box = (x + x1, y + y1, x + x2, y + y2)
    gaps = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0], "east": die[2] - box[2]}
    edge = min(gaps, key=gaps.get)
    direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement).group(1).lower()
    rows.append((edge, name, direction, layer, box))

# ORDER
# South and north pins run west to east, west and east pins south to north.
edges = ["south", "west", "east", "north"]
rows.sort(key=lambda row: (edges.index(row[0]),
                           row[4][0] + row[4][2] if row[0] in ("south", "north") else row[4][1] + row[4][3]))
with open(out_file, "w", newline="") as stream:
    table = csv.writer(stream)
    table.writerow(["edge", "order", "pin", "direction", "layer", "x_um", "y_um", "width_um", "height_um"])
    count = {}
    for edge, name, direction, layer, box in rows:
        count[edge] = count.get(edge, 0) + 1
        table.writerow([edge, count[edge], name, direction, layer,
                        f"{(box[0] + box[2]) / 2 / units:.4f}", f"{(box[1] + box[3]) / 2 / units:.4f}",
                        f"{(box[2] - box[0]) / units:.4f}", f"{(box[3] - box[1]) / units:.4f}"])
print(f"views_pins: {len(rows)} signal pins, " + ", ".join(f"{count[e]} {e}" for e in edges if e in count))
