#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL."""

import argparse
import json
import os
import shutil
import subprocess
import sys

import runner

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(text):
    print(f"equivalence: FAIL, {text}", flush=True)
    sys.exit(1)


def run(command, cwd, log, timeout, echo):
    print(f"equivalence: running {command}", flush=True)
    code, elapsed = runner.run(command, log, timeout, lambda line: echo, cwd=cwd)
    if code is None:
        fail(f"no answer within {timeout} s, see {log}")
    print(f"equivalence: exit {code} after {elapsed:.0f} s, log {log}", flush=True)
    return code


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--hints", help="folder of synthesis stages that guide the proof")
    parser.add_argument("--job-template", required=True)
    parser.add_argument("--reference-command", required=True)
    parser.add_argument("--check-command", required=True)
    parser.add_argument("--pass-verdict", required=True, help="verdict of a proof in the checker's report")
    args = parser.parse_args()

    # The checker refuses links and inputs in its own folder, so it runs in
    # the real folder with its inputs one level below
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "inputs")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(inputs)
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    for library in args.liberty:
        if not os.path.isfile(library):
            fail(f"no library {library}")
    print(f"equivalence: {args.netlist} against the RTL of {args.top} in {work}", flush=True)

    # Write the reference
    reference = os.path.join(inputs, "reference.v")
    command = args.reference_command.replace("{inputs}", inputs)
    if run(command, os.getcwd(), os.path.join(work, "reference.log"), 1800, False) != 0:
        fail("the reference could not be written")
    if not os.path.isfile(reference) or not os.path.isfile(reference + ".boxes"):
        fail(f"no reference {reference} with its boxes")

    # Copy the netlist without the ports that the RTL leaves open
    netlist = os.path.join(inputs, "netlist.v")
    if args.remove_port:
        command = [sys.executable, os.path.join(HERE, "remove_ports.py"), args.netlist, netlist,
                   "--top", args.top] + [item for port in args.remove_port for item in ("--port", port)]
        if subprocess.run(command).returncode != 0:
            fail("the netlist could not be copied")
    else:
        shutil.copyfile(args.netlist, netlist)

    # Link the synthesis stages in below the working folder
    hints = []
    if args.hints:
        if not os.path.isfile(os.path.join(args.hints, "hints.lec")):
            fail(f"no synthesis stages in {args.hints}")
        shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "stages"), copy_function=os.link)
        hints.append("inputs/stages")
        print(f"equivalence: guided by the synthesis stages in {args.hints}", flush=True)

    # Fill in the job
    quoted = lambda items: ", ".join(f"'{item}'" for item in items)
    constants = []
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants.append(f"{name}: {value}")
    with open(args.job_template) as file:
        template = file.read()
    job = template.format(reference="inputs/reference.v", boxes="inputs/reference.v.boxes",
                          netlist="inputs/netlist.v", top=args.top,
                          liberty=quoted(os.path.realpath(path) for path in args.liberty),
                          clocks=quoted(args.clock), constants=", ".join(constants),
                          threads=args.threads, budget=args.budget, hints=quoted(hints))
    with open(os.path.join(work, "job.yaml"), "w") as file:
        file.write(job)
    print(f"equivalence: clocks {' '.join(args.clock)}, held {' '.join(args.constant) or 'nothing'}, "
          f"ports left out {' '.join(args.remove_port) or 'none'}, budget {args.budget} s", flush=True)

    # Prove, and believe only exit 0 with an equivalent verdict
    code = run(f"{args.check_command} job.yaml", work, os.path.join(work, "run.log"), args.budget + 600, True)
    report_path = os.path.join(work, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no report {report_path} (exit {code})")
    with open(report_path) as file:
        report = json.load(file)
    verdict = report.get("verdict", "")
    comparison = report.get("comparison", {})
    print(f"equivalence: verdict {verdict}, exit {code}", flush=True)
    print(f"equivalence: {comparison.get('compare_points_compared', '?')} compare points, "
          f"{comparison.get('differences_found', '?')} differences", flush=True)
    print(f"equivalence: claim: {report.get('claim', '')}", flush=True)
    for difference in comparison.get("differences", [])[:8]:
        print(f"equivalence: difference {json.dumps(difference)[:300]}", flush=True)
    if code != 0 or verdict != args.pass_verdict:
        why = report.get("why", "")
        fail(f"{args.netlist} is not proven equal to the RTL ({verdict}, exit {code}{', ' + why if why else ''})")
    print(f"equivalence: PASS, {args.netlist} equals the RTL", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
