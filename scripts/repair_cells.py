#!/usr/bin/env python3
"""Breakdown of the cells that the layout flow's repair steps added.

Every cell of a final layout that is neither in the synthesized netlist nor
a scan twin, clock tree cell, clock gate, tap, tie, filler, lockup latch or
port buffer is a repair cell. Each is classed by the step that added it, by
the reason and, for hold, by the class of the path that it delays:

- The step comes from the stage records that the flow writes
  (``added_<step>.txt``, one cell name a line) where they are given, and
  else from the saved database of each stage: a cell belongs to the first
  stage whose DEF holds it. Within a stage, the repair commands name their
  cells by what they do (``hold``, ``rebuffer``, ``remap``, ``load_slew``
  and so on), which tells setup, hold and design repair apart.
- The reason is hold or setup for the timing repairs, and the limit that the
  design repair gives in the name of its buffers (slew, capacitance, fanout,
  wire length).
- The hold path class follows the cell's net: downstream through repair
  cells to the pins that it delays, and upstream to the cell or port that
  drives it.

A cell that falls in no class fails the script, as does a file that cannot
be read. With the power check's per-instance reports, the table gives each
class's share of full-load and idle power at the slow corner.
"""

import argparse
import collections
import csv
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist  # noqa: E402


class BreakdownError(Exception):
    pass


# Stages of the flow in order, with the step that each repair name stands
# for in that stage. A name that a stage does not list fails the script.
TIMING_PREFIXES = {
    "rebuffer": "setup",
    "split": "setup",
    "clone": "setup",
    "remap": "setup",
    "gate_copy": "setup",
    "hold": "hold",
}
DESIGN_PREFIXES = {
    "load_slew": "slew",
    "slew": "slew",
    "load_cap": "capacitance",
    "max_cap": "capacitance",
    "fanout": "fanout",
    "max_fanout": "fanout",
    "wire": "wire length",
    "max_length": "wire length",
}
STEP_NAMES = {
    ("place", "setup"): "setup repair in timing-driven placement",
    ("place", "design"): "design repair after placement",
    ("cts", "setup"): "setup repair after the tree",
    ("cts", "hold"): "hold repair after the tree",
    ("groute", "design"): "design repair on global routes",
    ("groute", "setup"): "setup repair on global routes",
    ("groute", "hold"): "hold repair on global routes",
    ("route", "setup"): "setup repair on extracted wires",
    ("route", "hold"): "hold repair on extracted wires",
    ("eco", "design"): "the change's repair (design)",
    ("eco", "setup"): "the change's repair (setup)",
    ("eco", "hold"): "the change's repair (hold)",
}
HOLD_CLASSES = ("scan link QN to SI", "register to register on core_clk", "port input", "SRAM input pin",
                "ring domain", "reset")
RING_DOMAIN = re.compile(r"^u_ring_(node|reset)\.")
RESET_SOURCE = re.compile(r"^u_(core|ring)_reset\.")


def plain(name):
    """A name as DEF and Verilog both give it, without escapes."""
    return name.replace("\\", "")


def read_lef(paths):
    """Pin directions, class and area of each cell and macro."""
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            master = pin = None
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"pins": {}, "class": "", "area": 0.0}
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[master]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[master]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[master]["pins"][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    if not masters:
        raise BreakdownError("no cell in the LEF files")
    return masters


def read_def_components(path):
    """Instance names and cells of a DEF's components."""
    components = {}
    count = None
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                count = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            stripped = line.lstrip()
            if inside and stripped.startswith("- "):
                words = stripped.split()
                components[plain(words[1])] = words[2]
    if count is None or count != len(components):
        raise BreakdownError(f"{path}: read {len(components)} components, the DEF states {count}")
    return components


def read_instance_names(path):
    """Instance names of a synthesized netlist."""
    design = netlist.read(path)
    if not design.instances:
        raise BreakdownError(f"{path}: no instance")
    return {plain(name) for name in design.instances}


def read_power(path):
    """Total power of each instance, in watts, from report_power -instances."""
    power = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 5 and re.match(r"^-?[0-9.]+e[-+][0-9]+$", words[3]):
                power[plain(words[4])] = float(words[3])
    if not power:
        raise BreakdownError(f"{path}: no instance power read")
    return power


def prefix_of(name):
    """The name that a repair command gives a cell, without its number."""
    match = re.match(r"^([A-Za-z_]+?)_?[0-9]+$", name)
    return match.group(1) if match else None


class Breakdown:
    def __init__(self, args):
        self.masters = read_lef(args.lef)
        self.synth = set()
        for path in args.synth:
            self.synth |= read_instance_names(path)
        self.final = read_def_components(args.final_def)
        self.design = netlist.read(args.netlist)
        self.stage_of = {}
        self.stages = []
        for item in args.stage:
            stage, _, path = item.partition("=")
            if not path or stage not in {"floorplan", "place", "cts", "groute", "route", "eco"}:
                raise BreakdownError(f"--stage {item}: give STAGE=DEF with a stage of the flow")
            self.stages.append(stage)
            for name in read_def_components(path):
                self.stage_of.setdefault(name, stage)
        for name in self.final:
            self.stage_of.setdefault(name, self.stages[-1] if self.stages else "final")
        self.records = {}
        for folder in args.records:
            self.read_records(folder)
        self.build_connectivity()

    def read_records(self, folder):
        """Cells that each stage's repair commands added, as the flow wrote them."""
        found = False
        for entry in sorted(os.listdir(folder)):
            match = re.match(r"^added_([a-z]+)_([a-z]+)\.txt$", entry)
            if not match:
                continue
            found = True
            stage, step = match.groups()
            with open(os.path.join(folder, entry)) as file:
                for line in file:
                    if line.strip():
                        self.records[plain(line.strip())] = (stage, step)
        if not found:
            raise BreakdownError(f"{folder}: no stage record added_STAGE_STEP.txt")

    def build_connectivity(self):
        """Driver and loads of each net of the final netlist."""
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins_of = {}
        for raw_name, (cell, pins) in self.design.instances.items():
            name = plain(raw_name)
            master = self.masters.get(cell)
            if master is None:
                raise BreakdownError(f"cell {cell} of {name} is in no LEF")
            self.pins_of[name] = (cell, {})
            for pin, text in pins.items():
                # A bus pin of a macro takes a list of nets
                nets = [item.strip() for item in text.strip("{}").split(",")] if text.startswith("{") else [text]
                direction = master["pins"].get(pin) or master["pins"].get(f"{pin}[0]")
                if direction is None:
                    raise BreakdownError(f"pin {pin} of {cell} is in no LEF")
                for net in nets:
                    if not net or re.match(r"^[0-9]+'[bh]", net):
                        continue
                    net = plain(self.design.resolve(netlist.name_of(net)))
                    if len(nets) == 1:
                        self.pins_of[name][1][pin] = net
                    if direction == "OUTPUT":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for port, kind in self.design.ports.items():
            for bit in self.design.bits(port):
                if kind == "input":
                    self.driver[plain(bit)] = ("port", plain(bit))

    def kind_of(self, name, cell):
        """The class of a cell that no repair step added, or None."""
        kind = self.masters[cell]["class"]
        if cell.startswith("TAPCELL") or kind.startswith("CORE WELLTAP"):
            return "tap"
        if re.match(r"^(FILLER|DECAP)", cell) or kind.startswith("CORE SPACER"):
            return "filler"
        if kind.startswith("BLOCK"):
            return "synthesis"
        if name in self.synth:
            return "synthesis"
        if cell.startswith("TIE"):
            return "tie"
        if cell.startswith("ICG"):
            return "clock gate"
        if name.startswith("scan_lockup_"):
            return "lockup latch"
        if name.startswith("scan_out_buffer_"):
            return "port buffer"
        if re.match(r"^(clkbuf|clkload|clkinv|clock_sram)_", name) or self.drives_clock_only(name):
            return "clock tree"
        # Port buffers go in with placement. Hold repair may put cells between
        # one and its port.
        if re.match(r"^(input|output)[0-9]+$", name) and self.stage_of.get(name) == "place":
            return "port buffer"
        if self.stage_of.get(name) == "eco" and re.match(r"^eco_", name):
            return "synthesis"
        if self.stage_of.get(name) == "eco" and re.match(r"^u_", name) and re.search(r"(DFF|ICG|SDF)", cell):
            return "synthesis"
        return None

    def drives_clock_only(self, name):
        cell, pins = self.pins_of.get(name, (None, {}))
        if cell is None or not re.match(r"^(BUF|INV)", cell):
            return False
        outputs = [net for pin, net in pins.items() if self.masters[cell]["pins"].get(pin) == "OUTPUT"]
        loads = [load for net in outputs for load in self.loads.get(net, [])]
        return bool(loads) and all(pin in {"CLK", "clk"} or (self.pins_of[load][0].startswith("ICG") and pin == "CLK")
                                   for load, pin in loads)

    def is_repair(self, name):
        return name in self.repair

    def output_net(self, name):
        cell, pins = self.pins_of[name]
        for pin, net in pins.items():
            if self.masters[cell]["pins"].get(pin) == "OUTPUT":
                return net
        return None

    def input_net(self, name):
        cell, pins = self.pins_of[name]
        for pin, net in pins.items():
            if self.masters[cell]["pins"].get(pin) == "INPUT":
                return net
        return None

    def hold_class(self, name):
        """Class of the path that a hold cell delays."""
        # Upstream through repair cells to the driving cell or port
        root = name
        seen = set()
        while True:
            net = self.input_net(root)
            source = self.driver.get(net)
            if source is None:
                raise BreakdownError(f"{name}: no driver of {net}")
            if source[0] == "port" or source[0] not in self.repair or source[0] in seen:
                break
            seen.add(source[0])
            root = source[0]
        source_name, source_pin = source
        # Downstream through repair cells to the pins delayed
        ends = []
        stack = [name]
        seen = {name}
        while stack:
            current = stack.pop()
            for load, pin in self.loads.get(self.output_net(current), []):
                if load in self.repair and load not in seen:
                    seen.add(load)
                    stack.append(load)
                elif load not in self.repair:
                    ends.append((load, pin))
        if not ends:
            raise BreakdownError(f"{name}: drives no pin")
        end_cells = {self.pins_of[load][0]: load for load, _ in ends}
        source_is_port = source_name == "port" or self.kind_of_cached(source_name) == "port buffer"
        if source_is_port:
            return "port input", source_name, ends
        if RESET_SOURCE.match(source_name):
            return "reset", source_name, ends
        if RING_DOMAIN.match(source_name) or any(RING_DOMAIN.match(load) for load, _ in ends):
            return "ring domain", source_name, ends
        if any(self.masters[cell]["class"].startswith("BLOCK") for cell in end_cells):
            return "SRAM input pin", source_name, ends
        if all(pin == "SI" for _, pin in ends) and source_pin == "QN":
            return "scan link QN to SI", source_name, ends
        return "register to register on core_clk", source_name, ends

    def kind_of_cached(self, name):
        if name not in self.kinds:
            cell = self.final.get(name) or self.pins_of.get(name, (None,))[0]
            self.kinds[name] = self.kind_of(name, cell) if cell else None
        return self.kinds[name]

    def classify(self):
        self.kinds = {}
        self.repair = {}
        unclassed = []
        for name, cell in self.final.items():
            kind = self.kind_of_cached(name)
            if kind is not None:
                continue
            if name in self.records:
                stage, step = self.records[name]
                prefix = prefix_of(name)
                # A step that repairs setup and hold in one command
                if step == "timing":
                    step = TIMING_PREFIXES.get(prefix)
            else:
                stage = self.stage_of.get(name)
                prefix = prefix_of(name)
                if prefix in TIMING_PREFIXES:
                    step = TIMING_PREFIXES[prefix]
                elif prefix in DESIGN_PREFIXES:
                    step = "design"
                else:
                    step = None
            if step == "design":
                reason = DESIGN_PREFIXES.get(prefix)
            elif step in ("setup", "hold"):
                reason = step
            else:
                reason = None
            if (stage, step) not in STEP_NAMES or reason is None:
                unclassed.append(f"{name} ({cell}, stage {stage}, name {prefix})")
                continue
            self.repair[name] = {"cell": cell, "stage": stage, "step": step, "reason": reason}
        if unclassed:
            raise BreakdownError(f"{len(unclassed)} cells fall in no class, the first: " + "; ".join(unclassed[:5]))
        for name, item in self.repair.items():
            item["hold_class"] = ""
            item["link"] = ""
            if item["reason"] != "hold":
                continue
            if name not in self.pins_of:
                raise BreakdownError(f"{name} is in the DEF but not in the netlist")
            hold_class, source, ends = self.hold_class(name)
            item["hold_class"] = hold_class
            if hold_class == "scan link QN to SI":
                source_clock = self.pins_of[source][1].get("CLK")
                end_clocks = {self.pins_of[load][1].get("CLK") for load, _ in ends}
                item["link"] = "same clock net" if end_clocks == {source_clock} else "other clock net"

    def table(self, full, idle):
        """Rows of cells, area and power by class."""
        def total(power):
            return sum(value for name, value in power.items()
                       if name in self.final and not self.masters[self.final[name]]["class"].startswith("BLOCK"))
        full_total = total(full) if full else None
        idle_total = total(idle) if idle else None
        groups = collections.OrderedDict()
        keys = []
        for name, item in self.repair.items():
            key = (STEP_NAMES[(item["stage"], item["step"])], item["reason"], item["hold_class"])
            keys.append(key)
            group = groups.setdefault(key, {"cells": 0, "area": 0.0, "full": 0.0, "idle": 0.0, "buffers": 0})
            group["cells"] += 1
            group["area"] += self.masters[item["cell"]]["area"]
            if re.match(r"^(BUF|INV|HB)", item["cell"]):
                group["buffers"] += 1
            if full is not None:
                if name not in full or name not in idle:
                    raise BreakdownError(f"{name} has no power in the reports")
                group["full"] += full[name]
                group["idle"] += idle[name]
        order = [STEP_NAMES[key] for key in STEP_NAMES]
        rows = sorted(groups.items(), key=lambda entry: (order.index(entry[0][0]), entry[0][1], entry[0][2]))
        return rows, full_total, idle_total


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--synth", nargs="+", required=True, help="synthesized netlists whose cells are not repair")
    parser.add_argument("--stage", nargs="*", default=[], help="STAGE=DEF of each saved stage, in order")
    parser.add_argument("--records", nargs="*", default=[], help="folders of the stages' records")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--netlist", required=True, help="final gate-level netlist")
    parser.add_argument("--power-full", help="per-instance power at full load, slow corner")
    parser.add_argument("--power-idle", help="per-instance power when idle, slow corner")
    parser.add_argument("--name", default="layout")
    parser.add_argument("--csv", help="every repair cell with its class")
    parser.add_argument("--out", help="the table, as reStructuredText")
    args = parser.parse_args()
    try:
        breakdown = Breakdown(args)
        breakdown.classify()
        full = read_power(args.power_full) if args.power_full else None
        idle = read_power(args.power_idle) if args.power_idle else None
        if (full is None) != (idle is None):
            raise BreakdownError("give both --power-full and --power-idle, or neither")
        rows, full_total, idle_total = breakdown.table(full, idle)
    except (BreakdownError, netlist.NetlistError, OSError, ValueError) as error:
        print(f"repair cells: FAIL, {error}")
        return 1

    lines = []
    kinds = collections.Counter(breakdown.kinds[name] or "repair" for name in breakdown.final)
    lines.append(f"Cells of {args.name}: " + ", ".join(f"{kind} {count:,}" for kind, count in sorted(kinds.items())))
    header = ["Step", "Reason", "Hold path", "Cells", "Buffers", "Area (um2)"]
    if full is not None:
        header += ["Full load (mW)", "Share", "Idle (mW)", "Share"]
    table = []
    sums = {"cells": 0, "area": 0.0, "full": 0.0, "idle": 0.0, "buffers": 0}
    for (step, reason, hold_class), group in rows:
        row = [step, reason, hold_class or "-", f"{group['cells']:,}", f"{group['buffers']:,}", f"{group['area']:.1f}"]
        if full is not None:
            row += [f"{group['full'] * 1e3:.3f}", f"{100 * group['full'] / full_total:.2f}%",
                    f"{group['idle'] * 1e3:.3f}", f"{100 * group['idle'] / idle_total:.2f}%"]
        for key in sums:
            sums[key] += group[key]
        table.append(row)
    row = ["all repair cells", "", "", f"{sums['cells']:,}", f"{sums['buffers']:,}", f"{sums['area']:.1f}"]
    if full is not None:
        row += [f"{sums['full'] * 1e3:.3f}", f"{100 * sums['full'] / full_total:.2f}%",
                f"{sums['idle'] * 1e3:.3f}", f"{100 * sums['idle'] / idle_total:.2f}%"]
    table.append(row)
    widths = [max(len(str(item[index])) for item in [header] + table) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines += ["", rule, " ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)) for row in table]
    lines.append(rule)
    if full is not None:
        lines.append("")
        lines.append(f"Standard-cell power at the slow corner: full load {full_total * 1e3:.3f} mW, "
                     f"idle {idle_total * 1e3:.3f} mW.")
    links = collections.Counter(item["link"] for item in breakdown.repair.values() if item["link"])
    if links:
        lines.append("Hold cells on scan links: " + ", ".join(f"{kind} {count:,}" for kind, count in sorted(links.items())))
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as file:
            file.write(text + "\n")
    if args.csv:
        with open(args.csv, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["instance", "cell", "stage", "step", "reason", "hold_class", "scan_link"])
            for name, item in sorted(breakdown.repair.items()):
                writer.writerow([name, item["cell"], item["stage"], item["step"], item["reason"], item["hold_class"],
                                 item["link"]])
    print(f"repair cells: pass, {sums['cells']:,} repair cells of {len(breakdown.final):,} classed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
