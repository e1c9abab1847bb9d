#!/usr/bin/env python3
"""Idle and quarter-load power against full load, from the testbench's activity."""

import argparse
import os
import re
import sys

import runner
from check_netlist_bench import run_bench, write_files

RUNS = ("idle", "quarter", "workload")
CORNERS = {"slow": "", "typical": "_typical"}
SCOPE = "power_top.bench.dut"

# The window is found at the pins, in the RTL run: the 48 flits from the
# ninth of the quarter run, the full load from its 64th beat to its last, and
# 600 idle cycles that end 20 cycles before the idle run's one flit. The
# netlist run then counts beats, flits and ring words inside it again.
MONITOR = """`timescale 1ns/1ps

module power_top;
  ribble_flp_tb bench ();
  power_window window ();
endmodule

module power_window;
  string kind;
  real period;
  real start_ns;
  real end_ns;
  bit judging;
  int streak;
  int flits;
  int cycles;
  int beats;
  int firsts;
  int words;
  int edges;
  real found_start;
  real last_word;
  bit reported;

  initial begin
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    if (!$value$plusargs("power_window=%s", kind)) begin
      $display("power: no +power_window");
      $finish;
    end
    judging = $value$plusargs("power_start_ns=%f", start_ns) && $value$plusargs("power_end_ns=%f", end_ns);
    streak = 0;
    flits = 0;
    cycles = 0;
    beats = 0;
    firsts = 0;
    words = 0;
    edges = 0;
    last_word = 0.0;
    reported = 0;
  end

  always @(posedge power_top.bench.core_clk) begin
    edges++;
    if (power_top.bench.pin_ring_in_valid === 1'b1) begin
      last_word = $realtime;
    end

    // Find the window
    if (!judging && !reported) begin
      if (power_top.bench.pin_beat_valid === 1'b1) begin
        streak++;
        if (power_top.bench.pin_beat_first === 1'b1) begin
          flits++;
        end
      end
      case (kind)
        "workload": begin
          if (streak == 64) begin
            found_start = $realtime;
          end
          if (power_top.bench.pin_beat_valid !== 1'b1 && streak >= 1000) begin
            $display("power: window %0.3f %0.3f ns", found_start, $realtime - period);
            reported = 1;
          end
        end
        "quarter": begin
          if (power_top.bench.pin_beat_valid === 1'b1 && power_top.bench.pin_beat_first === 1'b1) begin
            if (flits == 9) begin
              found_start = $realtime;
            end
            if (flits == 57) begin
              $display("power: window %0.3f %0.3f ns", found_start, $realtime - period);
              reported = 1;
            end
          end
        end
        "idle": begin
          if (power_top.bench.pin_beat_valid === 1'b1) begin
            if (last_word < $realtime - 620.0 * period && $realtime > 700.0 * period) begin
              $display("power: window %0.3f %0.3f ns", $realtime - 620.0 * period, $realtime - 20.0 * period);
            end else begin
              $display("power: no quiet window before the first beat");
            end
            reported = 1;
          end
        end
        default: begin
          $display("power: unknown window %s", kind);
          $finish;
        end
      endcase
      if (power_top.bench.pin_beat_valid !== 1'b1) begin
        streak = 0;
      end
    end

    // Count the traffic inside a given window, and end the run at its end
    if (judging && $realtime >= start_ns - 0.001 && $realtime <= end_ns + 0.001) begin
      cycles++;
      beats += (power_top.bench.pin_beat_valid === 1'b1);
      firsts += (power_top.bench.pin_beat_valid === 1'b1 && power_top.bench.pin_beat_first === 1'b1);
      words += (power_top.bench.pin_ring_in_valid === 1'b1);
    end
    if (judging && $realtime > end_ns + 0.001) begin
      $display("power: counted %0d cycles, %0d beats, %0d flits, %0d ring words", cycles, beats, firsts, words);
      $finish;
    end
  end
endmodule
"""


def fail(text):
    print(f"power: FAIL, {text}", flush=True)
    sys.exit(1)


def expected_counts(kind, cycles):
    if kind == "workload":
        return {"beats": cycles, "words": 0}
    if kind == "quarter":
        return {"flits": 48, "beats": 192, "words": 0}
    return {"beats": 0, "words": 0}


def parse_power(path):
    """Total and macro power in W from a report_power table."""
    with open(path) as file:
        text = file.read()
    rows = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                rows[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                raise ValueError(f"unparsed row in {path}: {line.strip()}")
    for row in ("Total", "Macro", "Clock", "Sequential", "Combinational"):
        if row not in rows:
            raise ValueError(f"no {row} row in {path}")
    return rows


def corner_shares(corner, folder):
    """Standard-cell power of each run at one corner, as a share of full load."""
    suffix = CORNERS[corner]
    cells = {}
    for kind in RUNS:
        try:
            rows = parse_power(os.path.join(folder, f"{kind}{suffix}.rpt"))
        except (OSError, ValueError) as error:
            fail(str(error))
        cells[kind] = {column: rows["Total"][index] - rows["Macro"][index]
                       for index, column in enumerate(("internal", "switching", "leakage", "total"))}
        cells[kind].update({group: rows[group][3] for group in ("Clock", "Sequential", "Combinational")})
    full = cells["workload"]["total"]
    if full <= 0:
        fail(f"full-load standard-cell power at the {corner} corner is {full} W")
    return cells, {kind: 100.0 * cells[kind]["total"] / full for kind in RUNS}


def print_table(corner, cells, shares, note):
    print(f"power: {corner} corner, standard cells in mW, {note}")
    columns = ("internal", "switching", "leakage", "Clock", "Sequential", "Combinational", "total")
    print(f"{'Run':<10}" + "".join(f"{column.capitalize():>14}" for column in columns) + f"{'Share':>8}")
    for kind in RUNS:
        print(f"{kind:<10}" + "".join(f"{1e3 * cells[kind][column]:>14.3f}" for column in columns)
              + f"{shares[kind]:>7.1f}%")


def judge(folder, idle_limit, quarter_limit):
    slow_cells, slow_shares = corner_shares("slow", folder)
    typical_cells, typical_shares = corner_shares("typical", folder)
    print_table("slow", slow_cells, slow_shares, "judged")
    print_table("typical", typical_cells, typical_shares, "not judged")
    print(f"power: typical corner, idle {typical_shares['idle']:.1f}% and quarter load "
          f"{typical_shares['quarter']:.1f}% of full load, not judged", flush=True)
    failed = False
    for kind, limit in (("idle", idle_limit), ("quarter", quarter_limit)):
        verdict = "pass" if slow_shares[kind] <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"power: {verdict}, {kind} standard-cell power at the slow corner is {slow_shares[kind]:.1f}% "
              f"of full load, limit {limit:g}%", flush=True)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--idle-limit", type=float, required=True, help="percent of full load")
    parser.add_argument("--quarter-limit", type=float, required=True, help="percent of full load")
    parser.add_argument("--reports", help="folder of earlier power reports to judge alone")
    parser.add_argument("--netlist")
    parser.add_argument("--top")
    parser.add_argument("--rtl", nargs="+", help="RTL and its models, in order")
    parser.add_argument("--models", nargs="+", help="cell and macro models of the netlist")
    parser.add_argument("--bench", nargs="+", help="bench sources")
    parser.add_argument("--period", type=float, default=1.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sim-command", help="simulator command with {files} and {top}")
    parser.add_argument("--random-start", help="simulator options with {seed} and {module}")
    parser.add_argument("--activity", help="simulator options with {file}, {scope} and {start_ps}")
    parser.add_argument("--power-command", help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--database", help="routed database or DEF")
    parser.add_argument("--spef", help="parasitics of the routed design")
    parser.add_argument("--sdc", help="constraints of the functional mode")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = args.work
    os.makedirs(work, exist_ok=True)
    if args.reports:
        print(f"power: judging the reports in {args.reports}", flush=True)
        return judge(args.reports, args.idle_limit, args.quarter_limit)

    for name in ("netlist", "top", "rtl", "models", "bench", "sim_command", "random_start", "activity",
                 "power_command", "database", "spef", "sdc"):
        if getattr(args, name) is None:
            fail(f"--{name.replace('_', '-')} is needed")
    for path in (args.netlist, args.database, args.spef, args.sdc):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    monitor = os.path.join(work, "power_window.sv")
    with open(monitor, "w") as file:
        file.write(MONITOR)

    for kind in RUNS:
        plusargs = f"+test={kind} +period_ns={args.period} +power_window={kind}"

        # Find the window in the RTL run
        files = os.path.join(work, f"rtl_{kind}.f")
        write_files(files, args.rtl + args.bench + [monitor])
        log = os.path.join(work, f"rtl_{kind}.log")
        reasons, _ = run_bench("power", f"{args.sim_command.format(files=files, top='power_top')} {plusargs}",
                               log, args.timeout)
        with open(log) as file:
            window = re.search(r"^power: window (\S+) (\S+) ns", file.read(), re.M)
        if reasons or window is None:
            fail(f"the RTL run of {kind} gave no window ({'; '.join(reasons) or 'no window line'}), see {log}")
        start, end = float(window.group(1)), float(window.group(2))
        cycles = round((end - start) / args.period) + 1
        print(f"power: {kind} window {start:.1f} to {end:.1f} ns, {cycles} cycles", flush=True)

        # Record the netlist's activity over it, from a random start
        files = os.path.join(work, f"netlist_{kind}.f")
        write_files(files, args.models + [args.netlist] + args.bench + [monitor])
        saif = os.path.join(work, f"{kind}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        command = " ".join([args.sim_command.format(files=files, top="power_top"),
                            args.random_start.format(seed=args.seed, module=args.top),
                            args.activity.format(file=saif, scope=SCOPE, start_ps=round(start * 1000) - 1),
                            plusargs, f"+power_start_ns={start} +power_end_ns={end}"])
        log = os.path.join(work, f"netlist_{kind}.log")
        print(f"power: running {command}", flush=True)
        code, elapsed = runner.run(command, log, args.timeout, lambda line: line.startswith(("power:", "ERROR")))
        if code is None or code != 0:
            fail(f"the netlist run of {kind} ended with {code}, see {log}")
        with open(log) as file:
            text = file.read()
        errors = [line for line in text.splitlines() if line.startswith(("ERROR", "BENCH FAIL"))]
        if errors:
            fail(f"the netlist run of {kind} failed: {errors[0]}")
        counted = re.search(r"^power: counted (\d+) cycles, (\d+) beats, (\d+) flits, (\d+) ring words", text, re.M)
        if counted is None:
            fail(f"the netlist run of {kind} did not reach the window's end, see {log}")
        found = dict(zip(("cycles", "beats", "flits", "words"), map(int, counted.groups())))
        wanted = dict(expected_counts(kind, cycles), cycles=cycles)
        if any(found[key] != value for key, value in wanted.items()):
            fail(f"the netlist run of {kind} differs in the window: {found}, expected {wanted}")
        if not os.path.isfile(saif):
            fail(f"no activity file {saif}")
        print(f"power: {kind} activity of {cycles} cycles in {saif} ({elapsed:.0f} s)", flush=True)

        # Put each net's activity on the pins of its cells, which the timer reads
        pin_saif = os.path.join(work, f"{kind}_pins.saif")
        command = (f"{sys.executable} {os.path.join(os.path.dirname(__file__), 'saif_pins.py')} {saif} "
                   f"{args.netlist} {pin_saif} --top {args.top} --scope {SCOPE}")
        code, _ = runner.run(command, os.path.join(work, f"pins_{kind}.log"), args.timeout,
                             lambda line: line.startswith("saif:"))
        if code != 0:
            fail(f"the activity of {kind} could not be put on the pins")

        # Report power at both corners with the activity on the extracted design
        report = os.path.join(work, f"{kind}.rpt")
        typical_report = os.path.join(work, f"{kind}_typical.rpt")
        instances = os.path.join(work, f"{kind}_instances.rpt")
        for stale in (report, typical_report, report + ".annotation", instances):
            if os.path.exists(stale):
                os.remove(stale)
        environment = (f"POWER_DESIGN={args.database} POWER_SPEF={args.spef} POWER_SDC={args.sdc} "
                       f"POWER_SAIF={pin_saif} POWER_SCOPE={SCOPE.replace('.', '/')} POWER_REPORT={report} "
                       f"POWER_TYPICAL_REPORT={typical_report} POWER_INSTANCES={instances}")
        log = os.path.join(work, f"report_{kind}.log")
        command = f"{environment} {args.power_command} {os.path.join(os.path.dirname(__file__), 'report_power.tcl')}"
        print(f"power: running {command}", flush=True)
        code, _ = runner.run(command, log, args.timeout, lambda line: line.startswith("power:"))
        if code != 0 or not all(os.path.isfile(path) for path in (report, typical_report, instances)):
            fail(f"the power report of {kind} failed ({code}), see {log}")
        with open(report + ".annotation") as file:
            unannotated = re.search(r"^unannotated\s+(\d+)", file.read(), re.M)
        if unannotated is None or int(unannotated.group(1)) != 0:
            fail(f"pins without activity in the power report of {kind}, see {report}.annotation")

    return judge(work, args.idle_limit, args.quarter_limit)


if __name__ == "__main__":
    sys.exit(main())
