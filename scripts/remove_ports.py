#!/usr/bin/env python3
"""Copy of a flat netlist without some of its top's output ports."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    # Find the top's header
    header = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
    if header is None:
        print(f"remove_ports: FAIL, no module {args.top} in {args.netlist}")
        return 1
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        print(f"remove_ports: FAIL, module {args.top} has no end")
        return 1

    # Take the ports out of the port list
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        print(f"remove_ports: FAIL, {args.top} has no port {' '.join(missing)}")
        return 1
    kept = [port for port in ports if port not in args.port]
    new_header = f"module {args.top}({', '.join(kept)});"

    # Turn their declarations into wires, so that the chain ends stay connected
    body = text[header.end():body_end]
    for port in args.port:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            print(f"remove_ports: FAIL, {count} output declarations of {port}")
            return 1
        print(f"remove_ports: {port} is now an inner wire")

    with open(args.output, "w") as file:
        file.write(text[:header.start()] + new_header + body + text[body_end:])
    print(f"remove_ports: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
