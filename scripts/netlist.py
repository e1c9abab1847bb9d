"""Reader of flat gate-level Verilog netlists."""

import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(" + IDENTIFIER + r")\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^assign\s+(.*?)\s*=\s*(.*)$", re.S)


class NetlistError(Exception):
    pass


def name_of(text):
    """Plain name of an identifier or bit select: no escape, no spaces."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, top):
        self.top = top
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        """Names of the bits of a port or wire."""
        if name not in self.widths or self.widths[name] is None:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def resolve(self, net):
        """Net name after the chain of assigns that alias it."""
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def read(path, top=None):
    """Read the top module of a flat netlist: ports, instances and assigns."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = list(re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b",
                               text, re.S))
    if not modules:
        raise NetlistError(f"no module in {path}")
    if top is None:
        chosen = modules[-1]
    else:
        chosen = next((item for item in modules if name_of(item.group(1)) == top), None)
        if chosen is None:
            raise NetlistError(f"no module {top} in {path}")
    netlist = Netlist(name_of(chosen.group(1)))

    for statement in chosen.group(3).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name_of(name)
                if not name:
                    continue
                netlist.widths[name] = None if high is None else (int(high), int(low))
                if kind != "wire":
                    netlist.ports[name] = kind
            continue
        assign = ASSIGN.match(statement)
        if assign:
            target, source = assign.groups()
            netlist.aliases[name_of(target)] = name_of(source)
            continue
        instance = INSTANCE.match(statement)
        if instance:
            cell, name, body = instance.groups()
            pins = {name_of(pin): name_of(net) for pin, net in PIN.findall(body)}
            netlist.instances[name_of(name)] = (cell, pins)
            continue
        raise NetlistError(f"unread statement in {path}: {statement[:120]}")
    return netlist


def read_ports(path, top):
    """Ports of a module whose header declares them, as in RTL."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;",
                       text, re.S)
    if header is None:
        raise NetlistError(f"no module {top} in {path}")
    design = Netlist(top)
    for item in header.group(1).split(","):
        match = re.match(r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*("
                         + IDENTIFIER + r")\s*$", item)
        if match is None:
            raise NetlistError(f"unread port declaration in {path}: {item.strip()[:80]}")
        kind, high, low, name = match.groups()
        design.ports[name] = kind
        design.widths[name] = None if high is None else (int(high), int(low))
    return design
