#!/usr/bin/env python3
"""Threshold-voltage share and clock gating of a netlist."""

import argparse
import collections
import re
import sys

import netlist as reader

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slvt-limit", type=float, required=True, help="percent of logic cells, at most")
    parser.add_argument("--gated-limit", type=float, required=True, help="percent of flops, at least")
    parser.add_argument("--list", help="file for the ungated flops")
    args = parser.parse_args()

    print(f"cells: reading {args.netlist}", flush=True)
    try:
        design = reader.read(args.netlist, args.top)
    except (OSError, reader.NetlistError) as error:
        print(f"cells: FAIL, {error}")
        return 1
    print(f"cells: {len(design.instances)} instances, {len(design.ports)} ports", flush=True)

    # Count the cells by kind and flavour
    counts = collections.Counter()
    flavours = collections.Counter()
    unknown = collections.Counter()
    for cell, _ in design.instances.values():
        if cell.startswith("fakeram"):
            counts["macro"] += 1
            continue
        if PHYSICAL.match(cell):
            counts["physical"] += 1
            continue
        counts["logic"] += 1
        match = FLAVOUR.search(cell)
        if match:
            flavours[match.group(1)] += 1
        else:
            unknown[cell] += 1
    if counts["logic"] == 0:
        print("cells: FAIL, no logic cells")
        return 1
    if unknown:
        print(f"cells: FAIL, cells of no known flavour: {', '.join(sorted(unknown))}")
        return 1

    # Map each net to the output pin that drives it
    drivers = {}
    for name, (cell, pins) in design.instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[design.resolve(net)] = (name, cell, pin)
    inputs = {bit for port, kind in design.ports.items() if kind == "input" for bit in design.bits(port)}

    # Follow each flop's clock back through buffers and inverters
    sources = collections.Counter()
    ungated = []
    for name, (cell, pins) in design.instances.items():
        if not FLOP.match(cell):
            continue
        if "CLK" not in pins:
            print(f"cells: FAIL, flop {name} has no clock connection")
            return 1
        net = design.resolve(pins["CLK"])
        source = None
        for _ in range(200):
            if net in inputs:
                source = f"port {net}"
                break
            driver = drivers.get(net)
            if driver is None:
                source = "undriven clock net"
                break
            driver_name, driver_cell, _ = driver
            if GATE.match(driver_cell):
                source = "clock gate"
                break
            if not BUFFER.match(driver_cell):
                source = f"cell {driver_cell}"
                break
            net = design.resolve(design.instances[driver_name][1].get("A", ""))
        if source is None:
            print(f"cells: FAIL, clock of {name} not traced within 200 cells")
            return 1
        sources[source] += 1
        if source != "clock gate":
            ungated.append((name, f"{source} at {net}"))

    flops = sum(sources.values())
    if flops == 0:
        print("cells: FAIL, no flops")
        return 1
    gated = sources["clock gate"]
    slvt = flavours["SL"]
    slvt_share = 100.0 * slvt / counts["logic"]
    gated_share = 100.0 * gated / flops

    # Report
    print(f"{'Cells':<36}{'Count':>10}")
    print(f"{'logic cells':<36}{counts['logic']:>10}")
    print(f"{'fill, decap and tap cells':<36}{counts['physical']:>10}")
    print(f"{'macros':<36}{counts['macro']:>10}")
    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        share = 100.0 * flavours[flavour] / counts["logic"]
        print(f"{label + ' logic cells':<36}{flavours[flavour]:>10}{share:>8.1f}%")
    print()
    print(f"{'Flop clock source':<36}{'Flops':>10}")
    for source, count in sorted(sources.items(), key=lambda item: -item[1]):
        print(f"{source:<36}{count:>10}{100.0 * count / flops:>8.1f}%")
    if args.list:
        with open(args.list, "w") as file:
            for name, source in sorted(ungated):
                file.write(f"{name} {source}\n")
        print(f"cells: ungated flops listed in {args.list}")

    # Judge
    failed = False
    if slvt_share > args.slvt_limit:
        print(f"cells: FAIL, SLVT is {slvt_share:.1f}% of logic cells, limit {args.slvt_limit:g}%")
        failed = True
    else:
        print(f"cells: pass, SLVT is {slvt_share:.1f}% of logic cells, limit {args.slvt_limit:g}%")
    if gated_share < args.gated_limit:
        print(f"cells: FAIL, {gated_share:.1f}% of {flops} flops are behind clock gates, limit {args.gated_limit:g}%")
        failed = True
    else:
        print(f"cells: pass, {gated_share:.1f}% of {flops} flops are behind clock gates, limit {args.gated_limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
