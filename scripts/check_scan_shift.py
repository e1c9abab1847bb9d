#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist."""

import argparse
import os
import re
import sys

import netlist as reader
import runner

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(text):
    print(f"scan: FAIL, {text}", flush=True)
    sys.exit(1)


def trace_back(design, drivers, net, latches, limit=64):
    """Follow a net back through buffers, inverters and lockup latches to its source."""
    inversions = 0
    for _ in range(limit):
        net = design.resolve(net)
        driver = drivers.get(net)
        if driver is None:
            return ("net", net), inversions
        name, cell, pin = driver
        if BUFFER.match(cell) or INVERTER.match(cell):
            inversions += 1 if INVERTER.match(cell) else 0
            net = design.instances[name][1].get("A", "")
            continue
        if LATCH.match(cell) and pin == "Q":
            latches.append(name)
            net = design.instances[name][1].get("D", "")
            continue
        return ("cell", name, cell, pin), inversions
    return ("loop", net), inversions


def trace_chains(design, chains):
    drivers = {}
    for name, (cell, pins) in design.instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[design.resolve(net)] = (name, cell, pin)

    found = []
    on_chain = {}
    for chain in range(chains):
        flops = []
        latches = []
        inversions = 0
        source, count = trace_back(design, drivers, f"scan_out[{chain}]", latches)
        inversions += count
        while source[0] == "cell" and SCAN_FLOP.match(source[2]) and source[3] == "QN":
            name = source[1]
            if name in on_chain:
                fail(f"chain {chain} runs into {name}, which is already on chain {on_chain[name]}")
            on_chain[name] = chain
            flops.append(name)
            source, count = trace_back(design, drivers, design.instances[name][1].get("SI", ""), latches)
            inversions += count
        if source != ("net", f"scan_in[{chain}]"):
            fail(f"chain {chain} does not start at scan_in[{chain}] but at {source}")
        flops.reverse()
        found.append({"flops": flops, "invert": (len(flops) + inversions) % 2, "inverters": inversions,
                      "latches": latches})

    # Every scan flop on a chain, its enable on scan_en without inversion
    for name, (cell, pins) in design.instances.items():
        if not SCAN_FLOP.match(cell):
            continue
        if name not in on_chain:
            fail(f"scan flop {name} is on no chain")
        source, count = trace_back(design, drivers, pins.get("SE", ""), [])
        if source != ("net", "scan_en") or count % 2:
            fail(f"scan enable of {name} comes from {source} with {count} inversions")
    return found


def write_bench(path, design, chains, period):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port, kind in design.ports.items():
        width = design.widths.get(port)
        vector = "" if width is None else f"[{width[0]}:{width[1]}] "
        lines.append(f"  {'logic' if kind == 'input' else 'wire'} {vector}{port};")
        connections.append(f"    .{port}({port})")
    lines += ["", f"  {design.top} dut (", ",\n".join(connections), "  );", ""]
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str(chain["invert"]) for chain in chains)
    inputs = [port for port, kind in design.ports.items() if kind == "input"]
    count = len(chains)
    longest = max(len(chain["flops"]) for chain in chains)
    shifts = longest + 256
    lines.append(f"""  localparam int CHAINS = {count};
  localparam int SHIFTS = {shifts};
  localparam real PERIOD = {period};
  int length [CHAINS] = '{{{lengths}}};
  bit invert [CHAINS] = '{{{inverts}}};
  bit sent [CHAINS][SHIFTS];
  int checked [CHAINS];
  int errors;
  int unsigned state;

  initial begin
{chr(10).join(f"    {port} = '0;" for port in inputs)}
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    errors = 0;
    state = 32'h1D872B41;
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 0;
    end
    $display("scan: shifting %0d cycles through %0d chains", SHIFTS, CHAINS);
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      #(PERIOD / 2.0);
      for (int c = 0; c < CHAINS; c++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent[c][cycle] = state[7];
        scan_in[c] = state[7];
      end
      #(PERIOD / 2.0);
      core_clk = 1'b1;
      #(PERIOD / 4.0);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle - length[c] + 1 >= 0) begin
          if (scan_out[c] !== (sent[c][cycle - length[c] + 1] ^ invert[c])) begin
            errors++;
            if (errors <= 20) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c],
                       sent[c][cycle - length[c] + 1] ^ invert[c]);
            end
          end
          checked[c]++;
        end
      end
      #(PERIOD / 4.0);
      core_clk = 1'b0;
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d, %0d mismatches", cycle, errors);
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d length %0d inverted %0d, %0d bits checked", c, length[c], invert[c], checked[c]);
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule""")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--sim-command", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    print(f"scan: reading {args.netlist}", flush=True)
    try:
        design = reader.read(args.netlist, args.top)
    except (OSError, reader.NetlistError) as error:
        fail(str(error))
    for port in ("core_clk", "core_rst_n", "ring_rst_n", "test_mode", "scan_en", "scan_in", "scan_out"):
        if port not in design.ports:
            fail(f"{design.top} has no port {port}")

    # Trace the chains from scan_out back to scan_in
    chains = trace_chains(design, args.chains)
    lengths = [len(chain["flops"]) for chain in chains]
    with open(os.path.join(args.work, "chains.txt"), "w") as file:
        for index, chain in enumerate(chains):
            file.write(f"chain {index} length {len(chain['flops'])} inverters {chain['inverters']} "
                       f"lockup latches {len(chain['latches'])} inverted {chain['invert']}\n")
            for name in chain["flops"]:
                file.write(f"  {name}\n")
    print(f"scan: {args.chains} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
          f"order in {args.work}/chains.txt", flush=True)
    if min(lengths) == 0:
        fail("a chain holds no flop")

    # Shift a pattern through every chain at once
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench, design, chains, args.period)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as file:
        for path in args.models + [args.netlist, bench]:
            file.write(os.path.abspath(path) + "\n")
    command = args.sim_command.format(files=files, top="scan_shift_tb")
    log = os.path.join(args.work, "simulation.log")
    print(f"scan: running {command}", flush=True)
    code, elapsed = runner.run(command, log, args.timeout, lambda line: line.startswith("scan:") or "SCAN SHIFT" in line)
    if code is None:
        fail(f"no end within {args.timeout} s, see {log}")
    with open(log) as file:
        text = file.read()
    if code != 0:
        fail(f"the simulator exited {code}, see {log}")
    if "SCAN SHIFT PASS" not in text:
        fail(f"shift mismatches or no result, see {log}")
    print(f"scan: PASS, a pattern passed through all {args.chains} chains in {elapsed:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
