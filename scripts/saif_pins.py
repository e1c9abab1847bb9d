#!/usr/bin/env python3
"""Net activity of a flat netlist moved onto its cell pins."""

import argparse
import re
import sys

import netlist as reader

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")


def parse(text):
    stack = [[]]
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ValueError("unbalanced SAIF")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ValueError("unbalanced SAIF")
    return stack[0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write(item):
    if isinstance(item, str):
        return item
    text = "(" + " ".join(write(part) for part in item) + ")"
    return "\n" + text if item[0] in ("INSTANCE", "NET") else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the netlist, parted by dots")
    args = parser.parse_args()

    with open(args.saif) as file:
        tree = parse(file.read())
    if not tree or not isinstance(tree[0], list) or tree[0][0] != "SAIFILE":
        print(f"saif: FAIL, {args.saif} is not a SAIF file")
        return 1
    saif = tree[0]

    # Walk down to the netlist's instance
    node = saif
    for name in args.scope.split("."):
        node = next((item for item in node if isinstance(item, list) and len(item) > 1
                     and item[0] == "INSTANCE" and unescape(item[1]) == name), None)
        if node is None:
            print(f"saif: FAIL, no instance {name} of {args.scope} in {args.saif}")
            return 1
    scope = node
    records = {}
    for item in scope:
        if isinstance(item, list) and item and item[0] == "NET":
            for record in item[1:]:
                records[unescape(record[0])] = record[1:]
    print(f"saif: {len(records)} nets in {args.scope}", flush=True)

    # Copy each net's record to the cell pins on it. The timer reads SAIF
    # records as pins of an instance, so the nets of a flat netlist would
    # otherwise stay without activity.
    design = reader.read(args.netlist, args.top)
    instances = []
    pins = 0
    missing = 0
    for name, (cell, connections) in design.instances.items():
        entries = []
        for pin, net in connections.items():
            record = records.get(net) or records.get(design.resolve(net))
            if record is None:
                if not net.startswith(("1'", "{")) and net:
                    missing += 1
                continue
            entries.append([pin] + record)
        if entries:
            instances.append(["INSTANCE", escape(name), ["NET"] + entries])
            pins += len(entries)
    print(f"saif: {pins} pins of {len(instances)} cells annotated, {missing} connections without a record",
          flush=True)
    if pins == 0:
        print("saif: FAIL, no pin annotated")
        return 1

    # Keep the ports' records and the macro models' own instances
    ports = [record for record in records.items() if record[0] in design.ports or
             re.sub(r"\[\d+\]$", "", record[0]) in design.ports]
    kept = [item for item in scope if isinstance(item, list) and item and item[0] == "INSTANCE"]
    scope[:] = scope[:2] + [["NET"] + [[escape(name)] + record for name, record in ports]] + kept + instances
    with open(args.output, "w") as file:
        file.write("(SAIFILE\n")
        for item in saif[1:]:
            file.write(write(item) + "\n")
        file.write(")\n")
    print(f"saif: wrote {args.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
