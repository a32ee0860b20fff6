import argparse
import csv
import glob
import os
import re
import sys


def fail(message):
    sys.exit(f"power_regions: {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: unparsed number {text!r}")


def read_layout(path, net, layer):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    units = die = use = None
    straps = []
    owner = None
    special = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = number(line.split()[3], path)
            elif line.startswith("DIEAREA"):
                die = [number(value, path) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("SPECIALNETS"):
                special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    owner = start.group(1)
                    kind = re.search(r"\+ USE (POWER|GROUND)", line)
                    if owner == net and kind:
                        use = kind.group(1)
                stripe = re.search(rf"\b{layer} \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+) \d+ \)", line)
                if stripe and owner == net:
                    if stripe.group(1) != stripe.group(2):
                        fail(f"{path}: {net} stripe on {layer} is not vertical")
                    straps.append(int(stripe.group(1)))
    if units is None or die is None or len(die) != 4:
        fail(f"{path}: no UNITS or DIEAREA line")
    if use is None or not straps:
        fail(f"{path}: no {net} special net with {layer} stripes")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, use, sorted(strap / units for strap in straps)


def read_table(path, delimiter, columns):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    with open(path) as stream:
        reader = csv.reader(stream, delimiter=delimiter)
        header = next(reader, None)
        if header is None or any(column not in header for column in columns):
            fail(f"{path}: header lacks {columns}")
        index = [header.index(column) for column in columns]
        rows = []
        for line, row in enumerate(reader, 2):
            if len(row) != len(header):
                fail(f"{path}:{line}: unparsed line")
            rows.append([row[i] for i in index])
    if not rows:
        fail(f"{path}: empty")
    return rows


def read_supply(folder):
    volts = []
    for log in glob.glob(os.path.join(folder, "ir", "*.log")):
        with open(log) as stream:
            volts += [number(value, log) for value in re.findall(r"Supply voltage\s*:\s*(\S+) V", stream.read())]
    if not volts or max(volts) <= 0:
        fail(f"{folder}/ir: no supply voltage in the logs")
    return max(volts)


# INPUTS
parser = argparse.ArgumentParser()
parser.add_argument("signoff", help="sign-off folder of one level")
parser.add_argument("layout", help="the level's final DEF")
parser.add_argument("--net", default="VSS")
parser.add_argument("--layer", default="M9")
parser.add_argument("--grid", default="8x4", help="columns x rows")
parser.add_argument("--window", type=float, default=2.7, help="height in um of the box around the worst point")
arguments = parser.parse_args()
grid = re.fullmatch(r"(\d+)x(\d+)", arguments.grid)
if not grid:
    fail(f"unparsed grid {arguments.grid!r}")
columns, rows = int(grid.group(1)), int(grid.group(2))

width, height, use, straps = read_layout(arguments.layout, arguments.net, arguments.layer)
supply = read_supply(arguments.signoff)
cells = {}
power = {}
for name, cell, watts in read_table(os.path.join(arguments.signoff, "power", "instances.tsv"), "\t",
                                    ["instance", "cell", "total_w"]):
    name = name.replace("\\", "")
    cells[name] = cell
    power[name] = number(watts, name)
points = []
for name, x, y, volts in read_table(os.path.join(arguments.signoff, "ir", f"{arguments.net}.voltage.csv"), ",",
                                    ["Instance", "X location", "Y location", "Voltage"]):
    name = name.replace("\\", "")
    if name not in power:
        fail(f"{arguments.net}.voltage.csv: {name} has no power")
    drop = number(volts, name) if use == "GROUND" else supply - number(volts, name)
    points.append((name, number(x, name), number(y, name), drop, power[name] / supply))
placed = {point[0] for point in points}
unplaced = [name for name, watts in power.items() if watts > 0 and name not in placed]
if unplaced:
    fail(f"{len(unplaced)} instances with power are not on {arguments.net}, first {unplaced[0]}")

# DIE AND GRID
total = sum(point[4] for point in points)
pitch = (straps[-1] - straps[0]) / (len(straps) - 1) if len(straps) > 1 else 0.0
print(f"die {width:.2f} x {height:.2f} um, aspect {width / height:.2f}, {total * supply * 1e3:.2f} mW, "
      f"{total * 1e3:.2f} mA at {supply:.2f} V")
print(f"{arguments.net} ({use.lower()}): {len(straps)} {arguments.layer} straps, pitch {pitch:.3f} um, "
      f"at {' '.join(f'{x:.2f}' for x in straps)}")

# WORST POINT
worst = max(points, key=lambda point: (point[3], point[4]))
name, worst_x, worst_y, worst_drop = worst[:4]
print(f"worst {name} ({cells[name]}) at ({worst_x:.3f}, {worst_y:.3f}): "
      f"{worst_drop * 1e3:.2f} mV, {100 * worst_drop / supply:.3f}%")

# REGIONS
def region(x, y):
    return min(int(x / width * columns), columns - 1), min(int(y / height * rows), rows - 1)

current = [[0.0] * columns for _ in range(rows)]
for point in points:
    column, row = region(point[1], point[2])
    current[row][column] += point[4]
worst_region = region(worst_x, worst_y)
print(f"current by region in mA ({columns} x {rows}, north row first, * holds the worst point)")
for row in reversed(range(rows)):
    print("  " + " ".join(f"{current[row][column] * 1e3:6.3f}{'*' if (column, row) == worst_region else ' '}"
                          for column in range(columns)))

# RAIL STRETCHES
def stretch(x, y):
    return y, sum(1 for strap in straps if strap < x)

stretches = {}
for point in points:
    stretches.setdefault(stretch(point[1], point[2]), []).append(point)
load = {key: sum(point[4] for point in members) for key, members in stretches.items()}

def bounds(key):
    west = straps[key[1] - 1] if key[1] > 0 else 0.0
    east = straps[key[1]] if key[1] < len(straps) else width
    return f"y {key[0]:.2f}, x {west:.2f} to {east:.2f}"

key = stretch(worst_x, worst_y)
members = stretches[key]
print(f"worst rail stretch ({bounds(key)}): {load[key] * 1e6:.1f} uA in {len(members)} instances")
for member in sorted(members, key=lambda member: -member[4])[:5]:
    print(f"  {member[0]} ({cells[member[0]]}) at x {member[1]:.3f}: {member[4] * 1e6:.1f} uA")
box = [point for point in points
       if abs(point[1] - worst_x) <= pitch / 2 and abs(point[2] - worst_y) <= arguments.window / 2]
print(f"box of {pitch:.2f} x {arguments.window:.2f} um on the worst point: "
      f"{sum(point[4] for point in box) * 1e6:.1f} uA in {len(box)} instances")
print("most loaded rail stretches")
for key in sorted(load, key=lambda key: -load[key])[:5]:
    print(f"  {bounds(key)}: {load[key] * 1e6:.1f} uA, worst {max(point[3] for point in stretches[key]) * 1e3:.2f} mV")
