#!/usr/bin/env python3
"""IR drop map"""

import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, supply, ground):
    """Return (x, y, drop in volts) for every node of one rail."""
    drops = []
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        for field in ("X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"ir_map: FAIL, {path} has no column '{field}'")
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except ValueError:
                sys.exit(f"ir_map: FAIL, unreadable line in {path}: {row}")
            drop = voltage if ground else supply - voltage
            drops.append((x, y, drop))
    if not drops:
        sys.exit(f"ir_map: FAIL, {path} holds no nodes")
    return drops


def colour(fraction):
    """Blue through green and yellow to red, for 0 to 1."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 220, 40)),
             (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    """Write rows of RGB tuples as a PNG."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of both rails")
    parser.add_argument("--vdd", required=True, help="node voltages of the supply rail (CSV)")
    parser.add_argument("--vss", required=True, help="node voltages of the ground rail (CSV)")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in volts")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit in percent")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die size in micrometres; default: the extent of the nodes")
    parser.add_argument("--scale", type=float, default=1.0, help="pixels per micrometre")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both rails
    limit = args.supply * args.limit_pct / 100.0
    rails = []
    for path, ground in ((args.vdd, False), (args.vss, True)):
        drops = read_drops(path, args.supply, ground)
        worst_x, worst_y, worst = max(drops, key=lambda node: node[2])
        name = "VSS" if ground else "VDD"
        print(f"ir_map: {name} {len(drops)} nodes, worst drop {worst * 1000:.2f} mV "
              f"({100 * worst / args.supply:.2f}% of {args.supply} V) "
              f"at x {worst_x:.1f} um, y {worst_y:.1f} um")
        rails.append(drops)

    # Keep the worst drop of each pixel, the rails side by side with a gap
    if args.die is None:
        args.die = [max(node[0] for drops in rails for node in drops),
                    max(node[1] for drops in rails for node in drops)]
    panel_width = int(args.die[0] * args.scale) + 1
    panel_height = int(args.die[1] * args.scale) + 1
    gap = 8
    bar = 12
    width = 2 * panel_width + gap
    height = panel_height + gap + bar
    worst_drop = [[None] * width for _ in range(panel_height)]
    for index, drops in enumerate(rails):
        offset = index * (panel_width + gap)
        for x, y, drop in drops:
            column = offset + min(int(x * args.scale), panel_width - 1)
            row = panel_height - 1 - min(int(y * args.scale), panel_height - 1)
            if worst_drop[row][column] is None or drop > worst_drop[row][column]:
                worst_drop[row][column] = drop

    # Colour the maps from no drop to the limit, and a scale bar below
    background = (255, 255, 255)
    pixels = []
    for row in worst_drop:
        pixels.append([background if drop is None else colour(drop / limit) for drop in row])
    pixels.extend([[background] * width for _ in range(gap)])
    for _ in range(bar):
        pixels.append([colour(column / (width - 1)) for column in range(width)])
    write_png(args.out, width, height, pixels)
    print(f"ir_map: wrote {args.out}, {width} x {height} px, scale 0 to {limit * 1000:.1f} mV")


if __name__ == "__main__":
    main()
