# ============================================================================
# netlist.py   flat gate-level netlist and Liberty cell reader
# ============================================================================

import re

CONSTANTS = {"1'b0", "1'b1", "1'h0", "1'h1"}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock = None
        self.sequential = None
        self.clock_gate = False

    def passing(self):
        """(input, inverting) for a buffer or inverter, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.sequential or self.clock_gate:
            return None
        source = self.inputs[0]
        function = next(iter(self.outputs.values())).replace(" ", "").strip("()")
        if function == source:
            return source, False
        if function in (f"!{source}", f"!({source})", f"{source}'"):
            return source, True
        return None


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = group_depth = None
    group = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"(cell|pin|ff|latch|test_cell|statetable)\s*\(([^)]*)\)\s*\{", text)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                    cell_depth = depth
                elif cell is not None and depth == cell_depth + 1:
                    if kind == "pin":
                        pin = name
                        pin_depth = depth
                    elif kind in ("ff", "latch"):
                        cell.sequential = kind
                        group = kind
                        group_depth = depth
                    elif kind == "test_cell":
                        group = "test_cell"
                        group_depth = depth
            elif cell is not None and pin is not None and depth == pin_depth + 1:
                match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', text)
                if match and match.group(1) == "direction":
                    if match.group(2) == "input":
                        cell.inputs.append(pin)
                    elif match.group(2) == "output":
                        cell.outputs.setdefault(pin, "")
                elif match and pin in cell.outputs:
                    cell.outputs[pin] = match.group(2)
            elif cell is not None and group in ("ff", "latch") and depth == group_depth + 1:
                match = re.match(r'(clocked_on|enable)\s*:\s*"([^"]*)"', text)
                if match:
                    cell.clock = match.group(2).lstrip("!")
            if cell is not None and depth == cell_depth + 1 and "clock_gating_integrated_cell" in text:
                cell.clock_gate = True

            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if group is not None and depth <= group_depth:
                group = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def _bits(range_text, name):
    if not range_text:
        return [name]
    high, low = (int(value) for value in re.findall(r"-?\d+", range_text))
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def _name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token.rstrip()
    return re.sub(r"\s+", "", token)


def read_netlist(path):
    """Reads a flat structural netlist of one module, as a layout tool writes it."""
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    instance = re.compile(r"^(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            netlist.module = statement.split(None, 2)[1].split("(")[0]
        elif word in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[[^\]]+\])?\s*(.*)", statement, re.S)
            direction, width, names = match.groups()
            for name in names.split(","):
                for bit in _bits(width, _name(name)):
                    netlist.ports[bit] = direction
        elif word in ("wire", "endmodule", "supply0", "supply1"):
            continue
        elif word == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left, right = _name(left), _name(right)
            # Ports keep their names, so the other side becomes the alias.
            if left in netlist.ports and right not in netlist.ports and right not in CONSTANTS:
                netlist.alias[right] = left
            else:
                netlist.alias[left] = right
        else:
            match = instance.match(statement)
            if not match:
                raise ValueError(f"{path}: cannot read statement: {statement[:120]}")
            master, name, body = match.groups()
            pins = {}
            for pin, net in connection.findall(body):
                if net.strip():
                    pins[pin] = _name(net)
            netlist.instances[_name(name)] = (master, pins)
    return netlist


class Graph:
    """Drivers and cell functions of every net of a netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.missing = set()
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                self.missing.add(master)
                continue
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.driver[netlist.net(net)] = (name, pin)

    def master(self, inst):
        return self.cells.get(self.netlist.instances[inst][0])

    def pin_net(self, inst, pin):
        net = self.netlist.instances[inst][1].get(pin)
        return None if net is None else self.netlist.net(net)

    def source(self, net, limit=256):
        """Follows buffers and inverters back from a net.

        Returns (kind, name, inversions): ("port", port), ("constant", value),
        ("pin", (inst, pin)) for any other driver, or ("open", net).
        """
        inversions = 0
        for _ in range(limit):
            if net is None:
                return "open", None, inversions
            net = self.netlist.net(net)
            if net in CONSTANTS:
                return "constant", net, inversions
            if self.netlist.ports.get(net) == "input":
                return "port", net, inversions
            if net not in self.driver:
                return "open", net, inversions
            inst, pin = self.driver[net]
            passing = self.master(inst).passing()
            if passing is None:
                return "pin", (inst, pin), inversions
            source_pin, inverting = passing
            inversions += inverting
            net = self.pin_net(inst, source_pin)
        return "open", net, inversions

    def clock_root(self, inst, limit=64):
        """Input port at the root of an instance's clock, through buffers,
        inverters and clock gates, or None."""
        cell = self.master(inst)
        net = self.pin_net(inst, cell.clock) if cell and cell.clock else None
        for _ in range(limit):
            kind, name, _ = self.source(net)
            if kind == "port":
                return name
            if kind != "pin" or not self.master(name[0]).clock_gate:
                return None
            net = self.pin_net(name[0], "CLK")
        return None
