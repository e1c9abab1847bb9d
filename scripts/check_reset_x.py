#!/usr/bin/env python3
"""Four-state reset simulation: no control output unknown after reset."""

import argparse
import os
import sys

import netlist as reader
import runner


def fail(text):
    print(f"reset: FAIL, {text}", flush=True)
    sys.exit(1)


def write_bench(path, design, controls, core_period, ring_period):
    lines = ["`timescale 1ns/1ps", "", "module reset_x_tb;", ""]
    connections = []
    for port, kind in design.ports.items():
        width = design.widths.get(port)
        vector = "" if width is None else f"[{width[0]}:{width[1]}] "
        lines.append(f"  {'logic' if kind == 'input' else 'wire'} {vector}{port};")
        connections.append(f"    .{port}({port})")
    lines += ["", f"  {design.top} dut (", ",\n".join(connections), "  );", ""]
    inputs = [port for port, kind in design.ports.items() if kind == "input" and not port.endswith("_clk")]
    checks = "\n".join(f"""      if ($isunknown({name})) begin
        unknown[{index}]++;
        if (unknown[{index}] == 1) $display("reset: {name} is %b at %0t ps", {name}, $time);
      end""" for index, name in enumerate(controls))
    lines.append(f"""  int unknown [{len(controls)}];
  int samples;

  // Clocks from the start, the ring's offset from the core's
  initial begin
    core_clk = 1'b0;
    forever #({core_period / 2.0}) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.37;
    forever #({ring_period / 2.0}) ring_clk = ~ring_clk;
  end

  initial begin
    // Hold every input at 0 and both resets asserted for eight ring cycles
{chr(10).join(f"    {port} = '0;" for port in inputs)}
    samples = 0;
    for (int i = 0; i < {len(controls)}; i++) unknown[i] = 0;
    $display("reset: both resets asserted");
    #({8 * ring_period});

    // Release the ring reset, then the core reset between core edges
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("reset: both resets released at %0t ps", $time);

    // Judge from the tenth ring edge after the release, for 40 ring cycles
    repeat (10) @(posedge ring_clk);
    $display("reset: sampling the control outputs from %0t ps", $time);
    repeat ({int(40 * ring_period / core_period)}) begin
      @(negedge core_clk);
      samples++;
{checks}
    end
{chr(10).join(f'    $display("reset: {name} unknown in %0d of %0d samples", unknown[{index}], samples);' for index, name in enumerate(controls))}
    if (unknown.sum() == 0) $display("RESET X PASS");
    else $display("RESET X FAIL");
    $finish;
  end

endmodule""")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", nargs="+", required=True, help="design and models, in order")
    parser.add_argument("--ports-from", required=True, help="netlist or RTL file that holds the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--control", nargs="+", required=True, help="outputs that must be known")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim-command", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--core-period", type=float, default=1.0)
    parser.add_argument("--ring-period", type=float, default=10.0)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    print(f"reset: ports of {args.top} from {args.ports_from}", flush=True)
    try:
        if args.ports_from.endswith(".sv"):
            design = reader.read_ports(args.ports_from, args.top)
        else:
            design = reader.read(args.ports_from, args.top)
    except (OSError, reader.NetlistError) as error:
        fail(str(error))
    for port in ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n"] + args.control:
        if port not in design.ports:
            fail(f"{args.top} has no port {port}")
    for path in args.sources:
        if not os.path.isfile(path):
            fail(f"no source {path}")

    bench = os.path.join(args.work, "reset_x_tb.sv")
    write_bench(bench, design, args.control, args.core_period, args.ring_period)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as file:
        for path in args.sources + [bench]:
            file.write(os.path.abspath(path) + "\n")
    command = args.sim_command.format(files=files, top="reset_x_tb")
    log = os.path.join(args.work, "simulation.log")
    print(f"reset: running {command}", flush=True)
    code, elapsed = runner.run(command, log, args.timeout, lambda line: line.startswith("reset:") or "RESET X" in line)
    if code is None:
        fail(f"no end within {args.timeout} s, see {log}")
    if code != 0:
        fail(f"the simulator exited {code}, see {log}")
    with open(log) as file:
        text = file.read()
    if "RESET X PASS" not in text:
        fail(f"a control output is unknown after reset, or no result, see {log}")
    print(f"reset: PASS, {', '.join(args.control)} known after reset ({elapsed:.0f} s)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
