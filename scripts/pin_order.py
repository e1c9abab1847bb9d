#!/usr/bin/env python3
# Pin order of a placed block

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--out", required=True, help="CSV file")
args = parser.parse_args()

# Read the die and the PINS section, one pin a statement
print(f"pin order: reading {args.def_file}", flush=True)
dbu = None
die = None
statements = []
with open(args.def_file) as source:
    in_pins = False
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            if line.lstrip().startswith("- "):
                statements.append(line)
            elif statements:
                statements[-1] += line
if dbu is None or die is None or len(die) != 4 or not statements:
    sys.exit(f"pin order: FAIL, no units, die area or pins in {args.def_file}")
die_left, die_bottom, die_right, die_top = die

# Find each signal pin's layer, shape and the edge that it touches. Supply
# pins span the die on the top layers and belong to no edge.
pins = []
for statement in statements:
    name = statement.split()[1]
    if re.search(r"\+ USE (POWER|GROUND)", statement):
        continue
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if not direction or len(shapes) != 1 or not place:
        sys.exit(f"pin order: FAIL, cannot read pin {name}: want one shape and a place")
    if place.group(3) != "N":
        sys.exit(f"pin order: FAIL, pin {name} has orientation {place.group(3)}, only N is read")
    layer, x1, y1, x2, y2 = shapes[0]
    x, y = int(place.group(1)), int(place.group(2))
    left, bottom, right, top = x + int(x1), y + int(y1), x + int(x2), y + int(y2)
    edges = [edge for edge, touches in (("west", left == die_left), ("east", right == die_right),
                                        ("south", bottom == die_bottom), ("north", top == die_top)) if touches]
    if len(edges) != 1:
        sys.exit(f"pin order: FAIL, pin {name} touches {len(edges)} edges of the die")
    pins.append((edges[0], name, direction.group(1).lower(), layer, (left + right) / 2, (bottom + top) / 2))

# Order each edge from its west or south end
edge_order = {"north": 0, "east": 1, "south": 2, "west": 3}
pins.sort(key=lambda pin: (edge_order[pin[0]], pin[4] if pin[0] in ("north", "south") else pin[5]))
with open(args.out, "w") as out:
    out.write("edge,index,pin,direction,layer,x_um,y_um\n")
    index = {}
    for edge, name, direction, layer, x, y in pins:
        index[edge] = index.get(edge, -1) + 1
        out.write(f"{edge},{index[edge]},{name},{direction},{layer},{x / dbu:.3f},{y / dbu:.3f}\n")
for edge in edge_order:
    print(f"pin order: {index.get(edge, -1) + 1} pins on the {edge} edge")
print(f"pin order: wrote {len(pins)} pins to {args.out}")
