#!/usr/bin/env python3
"""Layout picture"""

import argparse
import re
import sys

try:
    from matplotlib.figure import Figure
    from matplotlib.patches import Rectangle
except ImportError:
    sys.exit("layout_picture: FAIL, needs matplotlib (Debian package python3-matplotlib)")

UNITS = [
    ("u_framer", "framer", "#1f77b4"),
    ("u_match_table", "match table", "#d62728"),
    ("u_crossbar_control", "crossbar control", "#9467bd"),
    ("u_crossbar", "crossbar", "#ff7f0e"),
    ("u_queue_0", "queue 0", "#2ca02c"),
    ("u_queue_1", "queue 1", "#17becf"),
    ("u_queue_2", "queue 2", "#8c564b"),
    ("u_queue_3", "queue 3", "#bcbd22"),
    ("u_bist", "memory test", "#e377c2"),
    ("u_config", "config", "#000080"),
    ("u_ring_node", "ring node", "#800000"),
]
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


def read_macro_sizes(paths):
    """Return {master: (width, height)} in micrometres of the block macros."""
    sizes = {}
    for path in paths:
        macro = size = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, size, block = words[1], None, False
                elif words[:1] == ["SIZE"] and macro:
                    size = (float(words[1]), float(words[3]))
                elif words[:2] == ["CLASS", "BLOCK"] and macro:
                    block = True
                elif words[:2] == ["END", macro] and block and size:
                    sizes[macro] = size
    if not sizes:
        fail(f"no block macro with a SIZE in {' '.join(paths)}")
    return sizes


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


def read_def(path):
    """Stream the DEF up to the end of COMPONENTS and PINS."""
    units = 1000
    die = None
    rows = []
    components = []
    pins = []
    with open(path) as file:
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
                    if item[0] == "-" and location(item):
                        components.append((item[1], item[2], location(item)))
            elif words[0] == "PINS":
                for item in statements(file):
                    if item[0] == "-" and "SPECIAL" not in item and location(item):
                        pins.append((item[1], location(item)))
            if components and pins:
                break
    if die is None or not rows or not components or not pins:
        fail(f"{path} lacks DIEAREA, ROW, placed COMPONENTS or PINS")
    return units, die, rows, components, pins


def core_area(rows):
    """Bounding box of the rows, one row pitch added on top."""
    heights = sorted({y for _, y, _, _ in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    return (min(x for x, _, _, _ in rows), heights[0],
            max(x + count * step for x, _, count, step in rows), heights[-1] + pitch)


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
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    # Read the layout
    sizes = read_macro_sizes(args.lef)
    units, die, rows, components, pins = read_def(args.def_file)
    print(f"layout_picture: {len(components)} components, {len(pins)} pins in {args.def_file}")
    scale = 1.0 / units
    x0, y0, x1, y1 = (value * scale for value in die)

    # Sort the cells by unit
    points = {prefix: ([], []) for prefix, _, _ in UNITS}
    points["other"] = ([], [])
    macros = []
    for name, master, (x, y) in components:
        if master in sizes:
            macros.append((name, x * scale, y * scale) + sizes[master])
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        top = name.split(".")[0].split("/")[0]
        group = points[top] if top in points else points["other"]
        group[0].append(x * scale)
        group[1].append(y * scale)
    if not macros:
        fail(f"no component of {args.def_file} has a master from {' '.join(args.lef)}")

    # Set up a 900 x 720 pixel figure, the legend below the die
    figure = Figure(figsize=(9, 7.2), dpi=100)
    axes = figure.add_axes((0.0, 0.15, 1.0, 0.85))
    axes.set_aspect("equal")
    axes.axis("off")

    # Draw the cells, the unnamed ones below the units
    for prefix, label, colour in UNITS:
        count = len(points[prefix][0])
        axes.scatter(*points[prefix], s=0.6, marker="s", linewidths=0, color=colour, zorder=2,
                     label=f"{label} ({count})", rasterized=True)
        print(f"layout_picture: {prefix} {count} cells")
    count = len(points["other"][0])
    axes.scatter(*points["other"], s=0.6, marker="s", linewidths=0, color=OTHER_COLOUR,
                 zorder=1, label=f"no unit in name ({count})", rasterized=True)
    print(f"layout_picture: other {count} cells")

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
