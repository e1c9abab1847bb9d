#!/usr/bin/env python3
# Abstract check against the layout

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("def_file")
parser.add_argument("--obstructed", nargs="+", default=[f"M{level}" for level in range(1, 8)],
                    help="routing layers that the abstract must block")
parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
args = parser.parse_args()
print(f"abstract: checking {args.lef} against {args.def_file}", flush=True)

# Read the die size and the pin names of the layout
dbu = None
die = None
layout_pins = []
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
        elif in_pins and line.lstrip().startswith("- "):
            layout_pins.append(line.split()[1])
if dbu is None or die is None or len(die) != 4:
    sys.exit(f"abstract: FAIL, no units or die area in {args.def_file}")
die_width = (die[2] - die[0]) / dbu
die_height = (die[3] - die[1]) / dbu

# Read the macro's size, its pins with their layers and the obstructed layers
size = None
pin_layers = {}
obstructed = set()
section = None
with open(args.lef) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = words[1]
            pin_layers[section] = set()
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "END" and len(words) > 1 and words[1] in (section, "OBS"):
            section = None
        elif words[0] == "LAYER" and section == "OBS":
            obstructed.add(words[1])
        elif words[0] == "LAYER" and section:
            pin_layers[section].add(words[1])
if size is None:
    sys.exit(f"abstract: FAIL, no SIZE in {args.lef}")

# Compare them
faults = []
print(f"abstract: size {size[0]:.3f} x {size[1]:.3f} um, layout {die_width:.3f} x {die_height:.3f} um")
if abs(size[0] - die_width) > 0.0005 or abs(size[1] - die_height) > 0.0005:
    faults.append("the size is not the layout's die")
print(f"abstract: {len(pin_layers)} pins, layout {len(layout_pins)}")
if sorted(pin_layers) != sorted(layout_pins):
    only_lef = sorted(set(pin_layers) - set(layout_pins))
    only_def = sorted(set(layout_pins) - set(pin_layers))
    faults.append(f"the pins differ: {len(only_lef)} only in the abstract {only_lef[:3]}, "
                  f"{len(only_def)} only in the layout {only_def[:3]}")
for supply in ("VDD", "VSS"):
    layers = sorted(pin_layers.get(supply, []))
    print(f"abstract: {supply} on {' '.join(layers) or 'no layer'}")
    if layers != sorted(args.supply_layers):
        faults.append(f"{supply} is on {layers}, not on {args.supply_layers}")
routing = sorted(layer for layer in obstructed if re.fullmatch(r"M\d+", layer))
print(f"abstract: obstructions on {' '.join(sorted(obstructed))}")
if routing != sorted(args.obstructed):
    faults.append(f"the routing layers obstructed are {routing}, not {args.obstructed}")

for fault in faults:
    print(f"abstract: {fault}")
if faults:
    sys.exit(f"abstract: FAIL, {len(faults)} faults in {args.lef}")
print("abstract: PASS")
