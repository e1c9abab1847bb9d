#!/usr/bin/env python3
"""A testbench run with a netlist in place of the RTL."""

import argparse
import os
import sys

import runner

BENCH_WORDS = ("BENCH", "ERROR", "FIGURE", "test ", "run ", "bist", "window")


def bench_failures(text):
    """Reasons why a testbench log is no pass."""
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    reasons = []
    if not lines or lines[-1] != "BENCH PASS":
        reasons.append("the last line is not BENCH PASS")
    if any(line.startswith("BENCH FAIL") for line in lines):
        reasons.append("BENCH FAIL")
    errors = [line for line in lines if line.startswith("ERROR") or "$error" in line or "Assertion failed" in line]
    if errors:
        reasons.append(f"{len(errors)} error lines, the first: {errors[0][:160]}")
    return reasons


def write_files(path, sources):
    with open(path, "w") as file:
        for source in sources:
            if not os.path.isfile(source):
                raise FileNotFoundError(f"no source {source}")
            file.write(os.path.abspath(source) + "\n")


def run_bench(label, command, log, timeout):
    print(f"{label}: running {command}", flush=True)
    code, elapsed = runner.run(command, log, timeout, lambda line: line.startswith(BENCH_WORDS))
    if code is None:
        return [f"no end within {timeout} s"], elapsed
    reasons = [] if code == 0 else [f"the simulator exited {code}"]
    with open(log) as file:
        reasons += bench_failures(file.read())
    return reasons, elapsed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True, help="design top, started at random")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, before the netlist")
    parser.add_argument("--bench", nargs="+", required=True, help="bench sources, after the netlist")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--plusargs-file", help="more plusargs, one line")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim-command", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--random-start", required=True, help="simulator options with {seed} and {module}")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    plusargs = args.plusargs
    if args.plusargs_file:
        with open(args.plusargs_file) as file:
            plusargs += " " + " ".join(line.strip() for line in file if line.strip() and not line.startswith("#"))
    files = os.path.join(args.work, "files.f")
    try:
        write_files(files, args.models + [args.netlist] + args.bench)
    except FileNotFoundError as error:
        print(f"bench: FAIL, {error}")
        return 1
    command = " ".join([args.sim_command.format(files=files, top=args.bench_top),
                        args.random_start.format(seed=args.seed, module=args.top), plusargs])
    print(f"bench: {args.netlist} in {args.bench_top}, {plusargs}, random start {args.seed}", flush=True)
    reasons, elapsed = run_bench("bench", command, os.path.join(args.work, "simulation.log"), args.timeout)
    if reasons:
        print(f"bench: FAIL, {'; '.join(reasons)}, see {args.work}/simulation.log", flush=True)
        return 1
    print(f"bench: PASS, {plusargs} on {args.netlist} in {elapsed:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
