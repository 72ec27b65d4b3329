"""Gate-level netlist and Liberty cells, read for the area measurements."""

import gzip
import re
from collections import defaultdict

# instances of the top, in unit order; the longest prefix of a cell's name wins
UNITS = [
    "u_tokenize.classify", "u_tokenize.token_scan", "u_tokenize.unescape",
    "u_tokenize.item_select", "u_tokenize.item_check", "u_tokenize",
    "u_dispatch", "match[0].u_match", "match[1].u_match",
    "convert[0].u_convert", "convert[1].u_convert", "u_join",
    "u_assemble.u_writer", "u_assemble", "u_rob", "u_drain", "u_escape",
    "u_input", "u_output", "u_escape_port", "u_config",
    "u_ring0", "u_ring1", "u_ring2", "u_core_reset", "u_ring_reset",
]
TOP = "top"


def unit_of(name):
    return max((unit for unit in UNITS if name.startswith(unit + ".")), key=len, default=TOP)


def group_of(name):
    """Register group: the name after its unit without the cell tag and without indexes."""
    unit = unit_of(name)
    rest = re.sub(r"\[\d+\]", "", name.split("$")[0][len(unit) + 1 if unit != TOP else 0:])
    return rest if unit == TOP else f"{unit}.{rest}"


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.inputs = set()
        self.outputs = set()
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        depth = 0
        cell = pin = None
        pin_depth = 0
        for line in text.splitlines():
            stripped = line.strip()
            opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
            if opened:
                kind, label = opened.groups()
                if kind == "cell" and depth == 1:
                    cell = cells.setdefault(label, Cell(label))
                elif kind in ("pin", "bus") and cell and depth == 2:
                    pin, pin_depth = label, depth
                elif kind in ("ff", "latch", "statetable") and cell:
                    cell.sequential = True
            elif cell and depth == 2 and stripped.startswith("area"):
                cell.area = float(re.search(r":\s*([\d.eE+-]+)", stripped).group(1))
            elif cell and stripped.startswith("clock_gating_integrated_cell"):
                cell.clock_gate = True
            elif pin and stripped.startswith("direction"):
                direction = re.search(r":\s*\"?(\w+)", stripped).group(1)
                if direction in ("input", "output"):
                    (cell.outputs if direction == "output" else cell.inputs).add(pin)
            depth += stripped.count("{") - stripped.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell and depth <= 1:
                cell = None
    return cells


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


NET = re.compile(r"\\\S+|[^\s{},]+")
PIN = re.compile(r"\.(\w+)\(((?:\\\S+\s|[^()\\])*)\)")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """One flat module: instances, the driver of each net and its loads."""

    def __init__(self, path, library):
        self.library = library
        self.instances = {}
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        header, body = text.split(";", 1)
        for statement in body.split(";\n"):
            statement = statement.strip()
            if statement.startswith("output"):
                self.add_ports(statement)
                continue
            if not statement or statement.startswith(("input", "wire", "endmodule", "assign")):
                continue
            head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
            if not head or head.group(1) not in library:
                continue
            pins = {pin: [net_name(token) for token in NET.findall(nets)]
                    for pin, nets in PIN.findall(statement[head.end():])}
            instance = Instance(net_name(head.group(2)), library[head.group(1)], pins)
            self.instances[instance.name] = instance
            for pin, nets in pins.items():
                for net in nets:
                    if pin in instance.cell.outputs:
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def add_ports(self, statement):
        match = re.match(r"output\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
        high, low, name = match.groups()
        if high is None:
            self.outputs.add(name)
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                self.outputs.add(f"{name}[{bit}]")

    def fanin(self, instance, pins=None):
        """Cells that drive the inputs of an instance."""
        for pin, nets in instance.pins.items():
            if pin in instance.cell.outputs or (pins and pin not in pins):
                continue
            for net in nets:
                if net in self.driver:
                    yield self.driver[net][0]

    def fanout(self, instance):
        for pin in instance.cell.outputs:
            for net in instance.pins.get(pin, []):
                for load, load_pin in self.loads.get(net, []):
                    yield load, load_pin


def cell_class(cell):
    """Customary class of a standard cell, from its master name."""
    base = re.sub(r"x\d+[pf]?\d*_ASAP7.*$", "", cell.name)
    if cell.sequential:
        return "flop"
    if cell.clock_gate:
        return "clock gate"
    if base == "AO32":
        return "AO32"
    if base in ("AO332", "OA332", "AO331", "OA331", "AO33", "OA33"):
        return "AO33x/OA33x"
    if base in ("AO22", "AO221", "AO222", "OA22", "OA221", "OA222", "AOI22", "OAI22", "AOI221"):
        return "AO22x/OA22x"
    if base.startswith("MUX"):
        return "mux"
    if base.startswith(("XOR", "XNOR", "FA", "HA", "MAJ")):
        return "xor/adder"
    if base.startswith(("BUF", "INV", "HB")):
        return "buffer/inverter"
    if cell.name.startswith("fake"):
        return "macro"
    return "other"


def is_register(instance):
    return instance.cell.sequential


def is_macro(instance):
    return cell_class(instance.cell) == "macro"


def nearest_sink(netlist, label):
    """Label every logic cell with label(sink) of the nearest register, macro or
    port that it loads, by a breadth-first walk back from all of them at once."""
    owner = {}
    frontier = []
    for instance in netlist.instances.values():
        if is_register(instance) or is_macro(instance):
            owner[instance.name] = label(instance)
            frontier.append(instance)
    for port in netlist.outputs:
        if port in netlist.driver:
            instance = netlist.driver[port][0]
            if instance.name not in owner:
                owner[instance.name] = "port"
                frontier.append(instance)
    while frontier:
        following = []
        for instance in frontier:
            for source in netlist.fanin(instance):
                if source.name not in owner:
                    owner[source.name] = owner[instance.name]
                    following.append(source)
        frontier = following
    return owner
