#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one."""

import argparse
import fnmatch
import gzip
import math
import re
import sys

import netlist as netlists

sys.setrecursionlimit(200000)

STATE = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)[0-9]")
CLOCK_PINS = {"CLK", "clk"}


def function_of(master):
    """Cell function without drive strength or threshold voltage."""
    if master.startswith("fakeram"):
        return master
    match = re.match(r"^([A-Z0-9]+?)x[0-9p]+", master)
    if match is None:
        raise SystemExit(f"eco: FAIL, no function in cell name {master}")
    return match.group(1)


def read_directions(lef_paths):
    """Pin directions of every cell in the LEF files."""
    directions = {}
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            macro = None
            pin = None
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_locations(def_path):
    """Placed location of every component, in DEF units, and the units."""
    locations = {}
    units = 1000
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as file:
        inside = False
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


def expand_buses(pins):
    """Pins with a concatenation of nets, as macros have, split into bits."""
    expanded = {}
    for pin, net in pins.items():
        if net.startswith("{"):
            bits = [bit for bit in net.strip("{}").split(",") if bit]
            for index, bit in enumerate(bits):
                expanded[f"{pin}[{len(bits) - 1 - index}]"] = bit
        else:
            expanded[pin] = net
    return expanded


class Graph:
    """Drivers, loads and structural classes of the nets of one netlist."""

    def __init__(self, design, directions, classes):
        self.design = design
        self.directions = directions
        self.classes = classes
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in list(design.instances.items()):
            design.instances[name] = (master, expand_buses(pins))
        for name, (master, pins) in design.instances.items():
            if master not in directions:
                raise SystemExit(f"eco: FAIL, no LEF view of cell {master} ({name})")
            for pin, net in pins.items():
                net = design.resolve(net)
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco: FAIL, cell {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))
        for port, kind in design.ports.items():
            for bit in design.bits(port):
                if kind == "input":
                    self.driver[bit] = ("", bit)
        self.memo = {}

    def net_of(self, instance, pin):
        master, pins = self.design.instances[instance]
        net = pins.get(pin)
        return None if net is None else self.design.resolve(net)

    def inputs_of(self, instance):
        master, pins = self.design.instances[instance]
        return [(pin, self.design.resolve(net)) for pin, net in sorted(pins.items())
                if self.directions[master].get(pin) == "INPUT"]

    def class_of(self, net):
        """Structural class of a net, shared by nets that the same cells
        build from the same registers, ports and constants. Buffers and
        pairs of inverters do not count, and the pins of like inputs may be
        swapped."""
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            key = ("constant", net[-1])
        elif net not in self.driver:
            key = ("undriven", net)
        else:
            instance, pin = self.driver[net]
            if instance == "":
                key = ("port", pin)
            else:
                master = self.design.instances[instance][0]
                inputs = self.inputs_of(instance)
                if STATE.match(master):
                    key = ("state", instance, pin)
                elif BUFFER.match(master):
                    self.memo[net] = self.class_of(inputs[0][1])
                    return self.memo[net]
                elif INVERTER.match(master) and self._inverter_input(inputs[0][1]) is not None:
                    self.memo[net] = self.class_of(self._inverter_input(inputs[0][1]))
                    return self.memo[net]
                elif master.startswith("TIE"):
                    key = ("constant", "1" if master.startswith("TIEHI") else "0")
                else:
                    function = function_of(master)
                    key = ("gate", function, pin, self._input_key(function, inputs))
        number = self.classes.setdefault(key, len(self.classes))
        self.memo[net] = number
        return number

    def _inverter_input(self, net):
        """Input of the inverter that drives a net, if one does."""
        driver = self.driver.get(net)
        if driver is None or driver[0] == "":
            return None
        master = self.design.instances[driver[0]][0]
        if not INVERTER.match(master):
            return None
        return self.inputs_of(driver[0])[0][1]

    def _input_key(self, function, inputs):
        if SYMMETRIC.match(function):
            return ("any", tuple(sorted(self.class_of(net) for pin, net in inputs)))
        groups = {}
        for pin, net in inputs:
            groups.setdefault(re.sub(r"[0-9]+$", "", pin), []).append(self.class_of(net))
        return tuple((group, tuple(sorted(members))) for group, members in sorted(groups.items()))


def state_sinks(graph, ignored_ports):
    """Input pins of registers, clock gates and macros, clocks and scan
    inputs aside, and output ports, each with its net."""
    sinks = {}
    for name, (master, pins) in graph.design.instances.items():
        if not STATE.match(master):
            continue
        for pin, net in graph.inputs_of(name):
            if pin in CLOCK_PINS or pin in ("SI", "SE") and master.startswith("SDF"):
                continue
            sinks[(name, pin)] = net
    for port, kind in graph.design.ports.items():
        if kind == "output" and port not in ignored_ports:
            for bit in graph.design.bits(port):
                sinks[("", bit)] = graph.design.resolve(bit)
    return sinks


def cone(graph, sinks, known):
    """Gates of the cones of some sink nets down to nets of a known class."""
    gates = set()
    stack = list(sinks)
    while stack:
        net = stack.pop()
        if graph.class_of(net) in known:
            continue
        driver = graph.driver.get(net)
        if driver is None or driver[0] == "" or driver[0] in gates:
            continue
        master = graph.design.instances[driver[0]][0]
        if STATE.match(master):
            continue
        gates.add(driver[0])
        stack.extend(net for pin, net in graph.inputs_of(driver[0]))
    return gates


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="resynthesized netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed layout")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--routed-def", required=True, help="DEF of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--changed", nargs="+", required=True,
                        help="registers whose next state the change alters, as patterns")
    parser.add_argument("--ignore-port", nargs="*", default=[], help="outputs that layout rewires, such as scan outputs")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    classes = {}
    print("eco: reading the netlists", flush=True)
    new = Graph(netlists.read(arguments.new, arguments.top), directions, classes)
    old = Graph(netlists.read(arguments.old, arguments.top), directions, classes)
    routed = Graph(netlists.read(arguments.routed, arguments.top), directions, classes)
    locations = read_locations(arguments.routed_def)

    print(f"eco: {len(new.design.instances)}, {len(old.design.instances)} and {len(routed.design.instances)} cells", flush=True)

    # Classes of every net of the old synthesis and of the routed database
    print("eco: sorting nets into classes", flush=True)
    old_known = {old.class_of(net) for net in list(old.driver) + list(old.loads)}
    routed_nets = {}
    for net in list(routed.driver) + list(routed.loads):
        routed_nets.setdefault(routed.class_of(net), []).append(net)

    # Registers, clock gates and ports whose input changed, and new ones
    new_sinks = state_sinks(new, arguments.ignore_port)
    old_sinks = state_sinks(old, arguments.ignore_port)
    routed_sinks = state_sinks(routed, arguments.ignore_port)
    new_state = sorted(name for name, (master, pins) in new.design.instances.items()
                       if STATE.match(master) and name not in routed.design.instances)
    changed = {}
    for key, net in new_sinks.items():
        if key[0] in new_state:
            changed[key] = net
            continue
        if key not in routed_sinks:
            raise SystemExit(f"eco: FAIL, {key[0]}/{key[1]} of the new netlist is not in the routed database")
        if not any(fnmatch.fnmatchcase(key[0], pattern) for pattern in arguments.changed):
            continue
        if routed.class_of(routed_sinks[key]) != new.class_of(net):
            changed[key] = net
    missing = [pattern for pattern in arguments.changed
               if not any(fnmatch.fnmatchcase(name, pattern) for name, pin in new_sinks)]
    if missing:
        raise SystemExit(f"eco: FAIL, no register matches {missing}")
    predicted_sinks = changed
    gone = sorted({name for name, pin in routed_sinks if name and name not in new.design.instances
                   and STATE.match(routed.design.instances[name][0])
                   and not name.startswith("scan_lockup")})
    if gone:
        raise SystemExit(f"eco: FAIL, registers of the routed database are gone from the new netlist: {gone[:5]}")

    # Prediction, on the synthesized netlists alone
    predicted = cone(new, predicted_sinks.values(), old_known)
    predicted_state = [name for name in new_state]
    print(f"eco: prediction, {len(predicted_sinks)} changed sink pins, {len(predicted)} gates and "
          f"{len(predicted_state)} registers and clock gates", flush=True)

    # Patch: gates of the changed cones whose class the database lacks
    gates = cone(new, changed.values(), set(routed_nets))
    cells = sorted(gates) + new_state
    names = {cell: f"{arguments.prefix}{index}" for index, cell in enumerate(sorted(gates))}
    for cell in new_state:
        names[cell] = cell

    # Nets of the patch: new ones, and joins to database nets of the class
    net_names = {}
    joins = {}

    def net_key(net):
        number = new.class_of(net)
        if number in routed_nets:
            joins[number] = routed_nets[number]
            return f"join:{number}"
        if net not in net_names:
            net_names[net] = f"{arguments.prefix}net_{len(net_names)}"
        return f"new:{net_names[net]}"

    connections = []
    clocks = []
    for cell in cells:
        master, pins = new.design.instances[cell]
        for pin, net in sorted(pins.items()):
            net = new.design.resolve(net)
            if pin in CLOCK_PINS:
                driver = new.driver.get(net)
                if driver is not None and driver[0] in new_state:
                    connections.append((names[cell], pin, net_key(net)))
                else:
                    clocks.append(names[cell])
                continue
            connections.append((names[cell], pin, net_key(net)))
    sinks = [(name, pin, net_key(net)) for (name, pin), net in sorted(changed.items())
             if name not in new_state]

    # First places: each new cell at the mean of the cells that it meets,
    # new ones taking the places found so far
    members = {}
    for cell, pin, key in connections:
        members.setdefault(key, []).append(cell)
    anchors = {}
    for key in members:
        points = []
        if key.startswith("join:"):
            for net in joins[int(key[5:])]:
                driver = routed.driver.get(net)
                if driver and driver[0] in locations:
                    points.append(locations[driver[0]])
        for name, pin, sink_key in sinks:
            if sink_key == key and name in locations:
                points.append(locations[name])
        anchors[key] = points
    keys_of = {}
    for name, pin, key in connections:
        keys_of.setdefault(name, []).append(key)
    places = {}
    for round_ in range(30):
        for cell in cells:
            points = []
            here = places.get(names[cell])
            for key in keys_of.get(names[cell], []):
                if here is not None and len(anchors[key]) > 1:
                    points.append(min(anchors[key], key=lambda point: abs(point[0] - here[0]) + abs(point[1] - here[1])))
                else:
                    points.extend(anchors[key])
                if len(members[key]) > 16:
                    continue
                for other in members[key]:
                    if other != names[cell] and other in places:
                        points.append(places[other])
            if points:
                places[names[cell]] = (sum(x for x, y in points) / len(points),
                                       sum(y for x, y in points) / len(points))

    # Join each input at the net of its class whose driver is nearest,
    # but never behind a hold buffer, which would delay the new path
    def behind_hold(net):
        seen = 0
        while seen < 64:
            driver = routed.driver.get(net)
            if driver is None or driver[0] == "":
                return False
            master = routed.design.instances[driver[0]][0]
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return False
            if driver[0].startswith("hold"):
                return True
            net = routed.inputs_of(driver[0])[0][1]
            seen += 1
        return False

    for number, candidates in joins.items():
        free = [net for net in candidates if not behind_hold(net)]
        if free:
            joins[number] = free

    chosen = []
    for name, pin, key in connections:
        if key.startswith("join:"):
            candidates = joins[int(key[5:])]
            place = places.get(name)
            if place is not None:
                def distance(net):
                    driver = routed.driver.get(net)
                    if not driver or driver[0] not in locations:
                        return math.inf
                    x, y = locations[driver[0]]
                    return abs(x - place[0]) + abs(y - place[1])
                candidates = sorted(candidates, key=distance)
            key = f"net:{candidates[0]}"
        chosen.append((name, pin, key))
    chosen_sinks = []
    for name, pin, key in sinks:
        if key.startswith("join:"):
            candidates = joins[int(key[5:])]
            if name in locations:
                x0, y0 = locations[name]

                def distance(net):
                    driver = routed.driver.get(net)
                    if not driver or driver[0] not in locations:
                        return math.inf
                    x, y = locations[driver[0]]
                    return abs(x - x0) + abs(y - y0)
                candidates = sorted(candidates, key=distance)
            key = f"net:{candidates[0]}"
        chosen_sinks.append((name, pin, key))

    # Write the patch
    with open(arguments.out, "w") as file:
        file.write("# Functional patch, generated by scripts/eco_patch.py; do not edit\n\n")
        file.write("set eco_cells {\n")
        for cell in cells:
            x, y = places.get(names[cell], (0.0, 0.0))
            file.write(f"  {{{tcl_word(names[cell])} {new.design.instances[cell][0]} {x:.3f} {y:.3f}}}\n")
        file.write("}\n\nset eco_connections {\n")
        for name, pin, key in chosen:
            file.write(f"  {{{tcl_word(name)} {pin} {tcl_word(key)}}}\n")
        file.write("}\n\nset eco_sinks {\n")
        for name, pin, key in chosen_sinks:
            file.write(f"  {{{tcl_word(name)} {pin} {tcl_word(key)}}}\n")
        file.write("}\n\nset eco_clocked {\n")
        for name in clocks:
            file.write(f"  {tcl_word(name)}\n")
        file.write("}\n")

    with open(arguments.report, "w") as file:
        file.write(f"predicted gates {len(predicted)}\n")
        file.write(f"predicted registers {len(predicted_state)}\n")
        file.write(f"predicted cells {len(predicted) + len(predicted_state)}\n")
        file.write(f"patch gates {len(gates)}\n")
        file.write(f"patch registers {len(new_state)}\n")
        file.write(f"patch sinks {len(sinks)}\n")
        file.write(f"patch joins {sum(1 for name, pin, key in connections if key.startswith('join:'))}\n")
        for (name, pin), net in sorted(changed.items()):
            file.write(f"changed {name or 'port'}/{pin}\n")
    print(f"eco: patch of {len(gates)} gates and {len(new_state)} registers and clock gates, "
          f"{len(sinks)} existing pins moved to new nets", flush=True)


if __name__ == "__main__":
    main()
