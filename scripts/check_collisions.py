#!/usr/bin/env python3
"""Collision testbench of the configuration unit."""

import argparse
import os
import sys

import runner


def fail(text):
    print(f"collisions: FAIL, {text}", flush=True)
    sys.exit(1)


def progress(line):
    """Case lines, mismatches and the result, not every sweep point."""
    if line.startswith("COLLISIONS") or "MISMATCH" in line:
        return True
    return line.startswith("collisions:") and "(offset" not in line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", nargs="+", required=True, help="models, unit and bench, in order")
    parser.add_argument("--top", required=True, help="bench top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim-command", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for path in args.sources:
        if not os.path.isfile(path):
            fail(f"no source {path}")
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as file:
        for path in args.sources:
            file.write(os.path.abspath(path) + "\n")

    command = args.sim_command.format(files=files, top=args.top)
    log = os.path.join(args.work, "simulation.log")
    print(f"collisions: {' '.join(args.sources)}", flush=True)
    print(f"collisions: running {command}", flush=True)
    code, elapsed = runner.run(command, log, args.timeout, progress)
    if code is None:
        fail(f"no end within {args.timeout} s, see {log}")

    with open(log) as file:
        lines = [line.strip() for line in file if line.strip()]
    results = [line for line in lines if line.startswith("COLLISIONS")]
    mismatches = [line for line in lines if "MISMATCH" in line]
    if results and results[-1].startswith("COLLISIONS FAIL"):
        fail(f"{results[-1]}, the first: {mismatches[0] if mismatches else 'none printed'}, see {log}")
    if code != 0:
        fail(f"the simulator exited {code}, see {log}")
    if results != ["COLLISIONS PASS"] or mismatches:
        fail(f"no COLLISIONS PASS line, see {log}")
    print(f"collisions: PASS, every sweep point as the interface's collision rules give ({elapsed:.0f} s)",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
