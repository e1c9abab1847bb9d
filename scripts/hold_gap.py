#!/usr/bin/env python3
"""Gap between the flow's and the sign-off's hold slack on one routed layout.

Reads the sign-off's timing tables (sta.tsv) of each mode at the fast
corner, takes the worst hold endpoints of each, has the flow time them as it
does (scripts/hold_gap.tcl), and gives by how much the sign-off's slack lies
under the flow's. The flow's hold aim may fall to the largest such gap.
An endpoint that the flow cannot find or time fails the script.
"""
import argparse
import os
import subprocess
import sys


def read_hold(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "min" and fields[2] == "hold":
                slacks[fields[5]] = min(float(fields[4]) * 1000.0, slacks.get(fields[5], 1e9))
    if not slacks:
        raise SystemExit(f"gap: FAIL, no hold slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", nargs="+", required=True, help="MODE=sta.tsv of the sign-off at the fast corner")
    parser.add_argument("--count", type=int, default=2000, help="worst endpoints of each mode")
    parser.add_argument("--design", required=True, help="routed DEF that the sign-off timed")
    parser.add_argument("--work", required=True)
    parser.add_argument("--command", required=True, help="command that runs a Tcl script of OpenROAD commands")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    signoff = {}
    for item in args.timing:
        mode, _, path = item.partition("=")
        slacks = read_hold(path)
        for name, slack in sorted(slacks.items(), key=lambda entry: entry[1])[:args.count]:
            signoff[(mode, name)] = slack
    endpoints = sorted({name for _, name in signoff})
    listing = os.path.join(args.work, "endpoints.txt")
    with open(listing, "w") as file:
        file.write("\n".join(endpoints) + "\n")
    report = os.path.join(args.work, "flow_hold.txt")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, GAP_DESIGN=args.design, GAP_ENDPOINTS=listing, GAP_REPORT=report)
    log = os.path.join(args.work, "flow_hold.log")
    with open(log, "w") as file:
        code = subprocess.call(f"{args.command} {os.path.join(os.path.dirname(__file__), 'hold_gap.tcl')}",
                               shell=True, stdout=file, stderr=subprocess.STDOUT, env=environment)
    if code != 0 or not os.path.isfile(report):
        raise SystemExit(f"gap: FAIL, the flow's timing ended with {code}, see {log}")
    flow = {}
    with open(report) as file:
        for line in file:
            name, value = line.split()
            if value in ("missing", "untimed"):
                raise SystemExit(f"gap: FAIL, the flow has {name} {value}, see {report}")
            flow[name] = float(value)
    if set(flow) != set(endpoints):
        raise SystemExit("gap: FAIL, the flow's report does not hold every endpoint")

    worst = {}
    for (mode, name), slack in signoff.items():
        gap = flow[name] - slack
        worst.setdefault(mode, []).append((gap, name, flow[name], slack))
    overall = None
    for mode in sorted(worst):
        items = sorted(worst[mode], reverse=True)
        gap, name, flow_slack, signoff_slack = items[0]
        lowest = min(worst[mode], key=lambda item: item[3])
        print(f"gap: {mode}: {len(items)} endpoints, largest gap {gap:+.2f} ps at {name} "
              f"(flow {flow_slack:.2f} ps, sign-off {signoff_slack:.2f} ps); worst sign-off slack "
              f"{lowest[3]:.2f} ps at {lowest[1]} (flow {lowest[2]:.2f} ps)")
        overall = gap if overall is None else max(overall, gap)
    print(f"gap: the sign-off's hold slack lies at most {overall:+.2f} ps under the flow's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
