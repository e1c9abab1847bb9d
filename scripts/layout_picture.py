#!/usr/bin/env python3
"""Layout picture"""

import argparse
import re
import sys
from collections import Counter

try:
    from matplotlib.figure import Figure
    from matplotlib.patches import Rectangle
except ImportError:
    sys.exit("layout_picture: FAIL, needs matplotlib (Debian package python3-matplotlib)")

UNITS = [
    ("framer", "#1f77b4", ("u_framer",)),
    ("match table", "#d62728", ("u_match_table",)),
    ("descriptor tables", "#f0c808",
     ("u_descriptor_table_0", "u_descriptor_table_1", "u_descriptor_table_2", "u_descriptor_table_3")),
    ("crossbar control", "#9467bd", ("u_crossbar_control",)),
    ("crossbar", "#ff7f0e", ("u_crossbar",)),
    ("queue 0", "#2ca02c", ("u_queue_0",)),
    ("queue 1", "#17becf", ("u_queue_1",)),
    ("queue 2", "#8c564b", ("u_queue_2",)),
    ("queue 3", "#bcbd22", ("u_queue_3",)),
    ("memory test", "#e377c2", ("u_bist",)),
    ("config", "#000080", ("u_config",)),
    ("ring node", "#800000", ("u_ring_node",)),
    ("reset sync", "#00e000", ("u_core_reset", "u_ring_reset")),
]
CLOCK = len(UNITS)
PORTS = CLOCK + 1
ADDED = PORTS + 1
CLASSES = [(label, colour) for label, colour, _ in UNITS] + [
    ("clock tree", "#303030"),
    ("ports only", "#a0a0ff"),
    ("added by the change", "#ff00ff"),
]
UNIT_OF_TOP = {top: index for index, (_, _, tops) in enumerate(UNITS) for top in tops}
OTHER_COLOUR = "#c8c8c8"
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")

PIN_GROUPS = {
    "core": "core_clk",
    "test": "test, scan, bist",
    "scan": "test, scan, bist",
    "bist": "test, scan, bist",
}


def fail(message):
    sys.exit(f"layout_picture: FAIL, {message}")


def read_lef(paths):
    """Return the block macro sizes in micrometres and the signal pins of every macro.

    A pin maps to "in", "out", "clock" or, for INOUT and power pins, "other".
    """
    sizes = {}
    pins = {}
    for path in paths:
        try:
            file = open(path)
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
        macro = pin = None
        with file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, size, block, pin = words[1], None, False, None
                    pins[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin, direction, use = words[1], None, None
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[:2] == ["END", pin]:
                    if direction == "OUTPUT":
                        pins[macro][pin] = "out"
                    elif direction == "INPUT" and use not in ("POWER", "GROUND"):
                        pins[macro][pin] = "clock" if use == "CLOCK" else "in"
                    else:
                        pins[macro][pin] = "other"
                    pin = None
                elif words[0] == "SIZE" and not pin:
                    size = (float(words[1]), float(words[3]))
                elif words[:2] == ["CLASS", "BLOCK"]:
                    block = True
                elif words[:2] == ["END", macro]:
                    if block and size:
                        sizes[macro] = size
                    macro = None
    if not sizes:
        fail(f"no block macro with a SIZE in {' '.join(paths)}")
    if not any("out" in kinds.values() for kinds in pins.values()):
        fail(f"no macro with an OUTPUT pin in {' '.join(paths)}")
    return sizes, pins


def statements(lines):
    """Join the lines of a section into statements that end with ';'."""
    text = []
    for line in lines:
        if line.startswith("END "):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def location(words):
    """Return the (x, y) after PLACED or FIXED, or None."""
    for keyword in ("PLACED", "FIXED"):
        if keyword in words:
            index = words.index(keyword)
            return int(words[index + 2]), int(words[index + 3])
    return None


def read_nets(file):
    """Return [[pairs, clock]] of the NETS section, the routing skipped."""
    nets = []
    listing = False
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            net = [[], False]
            nets.append(net)
            words = words[2:]
            listing = True
        elif words[0] == "END":
            return nets

        # Take the (instance pin) pairs up to the first '+' or ';'
        if listing:
            index = 0
            while index < len(words) and words[index] == "(":
                if words[index + 3:index + 4] != [")"]:
                    fail(f"cannot parse the connections of a net: {line.strip()[:120]}")
                net[0].append((words[index + 1], words[index + 2]))
                index += 4
            listing = index == len(words)
        if "USE" in words:
            net[1] = words[words.index("USE") + 1] == "CLOCK"
    fail("the NETS section has no END")


def read_def(path):
    """Read the die, rows, components, pins and nets of a DEF."""
    units = 1000
    die = None
    rows = []
    components = []
    pins = []
    nets = []
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    with file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                for item in statements(file):
                    if item[0] == "-":
                        components.append((item[1], item[2], location(item)))
            elif words[0] == "PINS":
                for item in statements(file):
                    if item[0] == "-" and "SPECIAL" not in item and location(item):
                        pins.append((item[1], location(item)))
            elif words[0] == "NETS":
                nets = read_nets(file)
    if die is None or not rows or not components or not pins or not nets:
        fail(f"{path} lacks DIEAREA, ROW, COMPONENTS, PINS or NETS")
    return units, die, rows, components, pins, nets


def core_area(rows):
    """Bounding box of the rows, one row pitch added on top."""
    heights = sorted({y for _, y, _, _ in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    return (min(x for x, _, _, _ in rows), heights[0],
            max(x + count * step for x, _, count, step in rows), heights[-1] + pitch)


def build_graph(components, nets, lef_pins):
    """Give every net its driving cells, reading cells and a port flag."""
    index = {name: cell for cell, (name, _, _) in enumerate(components)}
    outputs = [[] for _ in components]
    inputs = [[] for _ in components]
    drivers, sinks, ports = [], [], []
    for pairs, clock in nets:
        net = len(drivers)
        driving, reading, port = [], [], False
        for instance, pin in pairs:
            if instance == "PIN":
                port = True
                continue
            if instance == "*":
                continue
            cell = index.get(instance)
            if cell is None:
                fail(f"net pin ({instance} {pin}) names no component")
            master = components[cell][1]
            if master not in lef_pins:
                fail(f"master {master} of {instance} is in none of the LEF files")
            kind = lef_pins[master].get(pin.replace("\\", ""))
            if kind is None:
                fail(f"pin {pin} of {instance} is not in the LEF of {master}")
            if kind == "out":
                driving.append(cell)
                outputs[cell].append(net)
            elif kind != "other":
                reading.append((cell, clock or kind == "clock"))
                inputs[cell].append(net)
        drivers.append(driving)
        sinks.append(reading)
        ports.append(port)
    return outputs, inputs, drivers, sinks, ports


def choose(votes):
    """Most votes wins, a tie goes to the class listed first."""
    return max(votes, key=lambda unit: (votes[unit], -unit))


def label_cells(label, outputs, inputs, drivers, sinks, ports):
    """Give the unnamed cells a class, return how each one got it."""
    how = ["named" if unit is not None else None for unit in label]

    # Walk back from the named cells one logic level at a time. A cell takes
    # the class that most of its loads on the nearest level hold, so logic
    # shared by several units goes to the unit it is closest to in the
    # netlist. A clock pin, or any pin on a net the DEF marks USE CLOCK,
    # counts for the clock tree.
    frontier = [cell for cell, unit in enumerate(label) if unit is not None]
    levels = 0
    while frontier:
        candidates = {driver for cell in frontier for net in inputs[cell]
                      for driver in drivers[net] if label[driver] is None}
        found = {}
        for cell in candidates:
            votes = Counter()
            for net in outputs[cell]:
                for sink, clock in sinks[net]:
                    if clock:
                        votes[CLOCK] += 1
                    elif label[sink] is not None:
                        votes[label[sink]] += 1
            found[cell] = choose(votes)
        for cell, unit in found.items():
            label[cell], how[cell] = unit, "fan-out"
        frontier = list(found)
        levels += bool(found)
    print(f"layout_picture: fan-out walk gave {how.count('fan-out')} cells a class in {levels} levels")

    # Walk forward the same way for cells that reach no named load
    frontier = [cell for cell, unit in enumerate(label) if unit is not None]
    levels = 0
    while frontier:
        candidates = {sink for cell in frontier for net in outputs[cell]
                      for sink, _ in sinks[net] if label[sink] is None}
        found = {}
        for cell in candidates:
            votes = Counter(label[driver] for net in inputs[cell] for driver in drivers[net]
                            if label[driver] is not None)
            found[cell] = choose(votes)
        for cell, unit in found.items():
            label[cell], how[cell] = unit, "fan-in"
        frontier = list(found)
        levels += bool(found)
    print(f"layout_picture: fan-in walk gave {how.count('fan-in')} cells a class in {levels} levels")

    # Mark what is left and still tied to a port
    frontier = {cell for net, port in enumerate(ports) if port
                for cell in drivers[net] + [sink for sink, _ in sinks[net]] if label[cell] is None}
    while frontier:
        for cell in frontier:
            label[cell], how[cell] = PORTS, "ports"
        frontier = {other for cell in frontier for net in inputs[cell] + outputs[cell]
                    for other in drivers[net] + [sink for sink, _ in sinks[net]]
                    if label[other] is None}
    return how


def macro_label(name):
    match = re.match(r"u_queue_(\d+)\.u_bank_(\d+)\.", name)
    if match:
        return f"q{match[1]}\nbank {match[2]}"
    match = re.match(r"u_descriptor_table_(\d+)\.", name)
    if match:
        return f"desc\n{match[1]}"
    return name.split(".")[0]


def pin_group(name):
    prefix = name.split("_")[0]
    return PIN_GROUPS.get(prefix, prefix + "_*")


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells, macros and pins of a DEF")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="LEF files of the standard cells and macros")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--start", help="DEF of the layout before a change, whose new cells get a class of their own")
    args = parser.parse_args()

    # Read the layout
    sizes, lef_pins = read_lef(args.lef)
    units, die, rows, components, pins, nets = read_def(args.def_file)
    print(f"layout_picture: {len(components)} components, {len(pins)} pins, {len(nets)} nets "
          f"in {args.def_file}")
    scale = 1.0 / units
    x0, y0, x1, y1 = (value * scale for value in die)

    # Name the units of the cells that kept a unit in their name
    label = []
    for name, master, _ in components:
        top = name.split(".")[0].split("/")[0]
        label.append(None if PHYSICAL_ONLY.match(master) else UNIT_OF_TOP.get(top))

    # Walk the nets to the other cells
    how = label_cells(label, *build_graph(components, nets, lef_pins))

    # Mark the cells that a change added to the start's
    if args.start:
        start_names = {name for name, _, _ in read_def(args.start)[3]}
        added = 0
        for index, (name, master, _) in enumerate(components):
            if name not in start_names and not PHYSICAL_ONLY.match(master):
                label[index] = ADDED
                how[index] = "named"
                added += 1
        if added == 0:
            fail(f"no cell of {args.def_file} is new against {args.start}")
        print(f"layout_picture: {added} cells added to those of {args.start}")

    # Sort the placed cells by class
    points = [([], []) for _ in CLASSES + [None]]
    counts = [Counter() for _ in CLASSES + [None]]
    macros = []
    for (name, master, place), unit, source in zip(components, label, how):
        if place is None:
            continue
        x, y = place
        if master in sizes:
            macros.append((name, x * scale, y * scale) + sizes[master])
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        group = len(CLASSES) if unit is None else unit
        points[group][0].append(x * scale)
        points[group][1].append(y * scale)
        counts[group][source] += 1
    if not macros:
        fail(f"no component of {args.def_file} has a master from {' '.join(args.lef)}")
    walked = sum(counts[unit]["fan-out"] + counts[unit]["fan-in"] for unit in range(len(UNITS)))
    if walked == 0:
        fail(f"the walk over the nets of {args.def_file} gave no cell a unit")

    # Set up a 900 x 750 pixel figure, the legend below the die
    figure = Figure(figsize=(9, 7.5), dpi=100)
    axes = figure.add_axes((0.0, 0.19, 1.0, 0.81))
    axes.set_aspect("equal")
    axes.axis("off")

    # Draw the cells, the clock tree above and the cells without a class below
    for group, (label_text, colour) in enumerate(CLASSES + [("no unit found", OTHER_COLOUR)]):
        count = len(points[group][0])
        if group == ADDED and not args.start:
            continue
        axes.scatter(*points[group], s=3.0 if group == ADDED else 0.6, marker="s", linewidths=0, color=colour,
                     zorder=2.7 if group == ADDED else 2.5 if group == CLOCK else 1 if group == len(CLASSES) else 2,
                     label=f"{label_text} ({count})", rasterized=True)
        if group < len(UNITS):
            print(f"layout_picture: {label_text}: {count} cells, {counts[group]['named']} named, "
                  f"{counts[group]['fan-out']} by fan-out, {counts[group]['fan-in']} by fan-in")
        else:
            print(f"layout_picture: {label_text}: {count} cells")

    # Draw the die, core and macros
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, linewidth=1.2))
    cx0, cy0, cx1, cy1 = (value * scale for value in core_area(rows))
    print(f"layout_picture: die {x1 - x0:.3f} x {y1 - y0:.3f} um, core from ({cx0:.3f}, {cy0:.3f}) "
          f"to ({cx1:.3f}, {cy1:.3f}) um, {len(macros)} macros")
    axes.add_patch(Rectangle((cx0, cy0), cx1 - cx0, cy1 - cy0, fill=False, linewidth=0.6,
                             linestyle="--", color="#606060"))
    for name, x, y, width, height in macros:
        axes.add_patch(Rectangle((x, y), width, height, facecolor="white", edgecolor="black",
                                 linewidth=1.0, zorder=3))
        axes.text(x + width / 2, y + height / 2, macro_label(name), ha="center", va="center",
                  fontsize=10 if height > 30 else 9, linespacing=1.1, zorder=4)

    # Mark each pin group just outside its die edge
    spans = {}
    for name, (x, y) in pins:
        x, y = x * scale, y * scale
        edge = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
        along = y if edge in ("west", "east") else x
        low, high = spans.get((edge, pin_group(name)), (along, along))
        spans[(edge, pin_group(name))] = (min(low, along), max(high, along))
    gap = 0.012 * (x1 - x0)
    edges = {"west": x0 - gap, "east": x1 + gap, "south": y0 - gap, "north": y1 + gap}
    for (edge, group), (low, high) in sorted(spans.items()):
        print(f"layout_picture: {edge} {group} pins from {low:.1f} to {high:.1f} um")
        vertical = edge in ("west", "east")
        outward = -gap if edge in ("west", "south") else gap
        side = edges[edge]
        middle = (low + high) / 2
        align = "center"

        # Set the label of a short group beyond its end nearer the corner,
        # so that it clears the label of the long group beside it
        if high - low < 4 * gap:
            low, high = low - gap / 2, high + gap / 2
            start, end = (y0, y1) if vertical else (x0, x1)
            near_start = middle - start < end - middle
            middle = low if near_start else high
            align = ("top" if near_start else "bottom") if vertical else \
                ("right" if near_start else "left")

        bar = ([side, side], [low, high]) if vertical else ([low, high], [side, side])
        axes.plot(*bar, color="#404040", linewidth=3, solid_capstyle="butt")
        if vertical:
            axes.text(side + outward, middle, group, rotation=90, fontsize=11,
                      ha="right" if outward < 0 else "left", va=align)
        else:
            axes.text(middle, side + outward, group, fontsize=11, ha=align,
                      va="top" if outward < 0 else "bottom")

    # Add the legend and caption
    axes.set_xlim(x0 - 5 * gap, x1 + 5 * gap)
    axes.set_ylim(y0 - 4 * gap, y1 + 5.5 * gap)
    figure.legend(loc="lower center", bbox_to_anchor=(0.5, 0.035), ncol=4, fontsize=11,
                  markerscale=12, frameon=False, handletextpad=0.2, columnspacing=1.5)
    caption = (f"{len(macros)} SRAM macros, core dashed, die {x1 - x0:.1f} x {y1 - y0:.1f} um. "
               f"Generated by scripts/layout_picture.py from {args.def_file}")
    figure.text(0.5, 0.01, caption, fontsize=9, color="#404040", ha="center")
    figure.savefig(args.out, dpi=100, metadata={"Description": caption},
                   pil_kwargs={"optimize": True})
    print(f"layout_picture: wrote {args.out}")


if __name__ == "__main__":
    main()
