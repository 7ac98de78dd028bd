#!/usr/bin/env python3
# ============================================================================
# power_budget.py   power by unit and class from a sign-off power run
# ============================================================================

import argparse
import collections
import re
import sys

from netlist import Graph, read_liberty, read_netlist

CLOCK_PORTS = ("clk", "ring_clk")

# Cells that layout added, by the name that each step gives them
ADDED = (
    ("port buffers",              r"^(input|output)\d+$"),
    ("placement rebuffering",     r"^rebuffer\d+$"),
    ("slew and load repair",      r"^load_slew\d+$"),
    ("logic rebuilt for timing",  r"^remap\d+$"),
    ("hold buffers",              r"^hold\d+$"),
    ("antenna buffers and loads", r"^(antbuf|antload)\d+$"),
    ("antenna diodes",            r"^ANTENNA_\d+$"),
    ("long-wire repeaters",       r"^wire\d+$"),
    ("split and cloned cells",    r"^(split|clone)\d+$"),
)


SPARE = re.compile(r"^spare_c\d+_")


def unit_of(name):
    name = name.lstrip("\\")
    if SPARE.match(name):
        return "spares"
    match = re.match(r"(g_\w+\[\d+\])\.(\w+)", name)
    if match:
        return f"{match.group(1)}.{match.group(2)}"
    return name.split(".")[0].split("$")[0]


def unit_label(unit):
    return re.sub(r"\[\d+\]", "[*]", unit)


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_power(path):
    power = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
    return power


def table(title, header, rows, out):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out.write(f"{title}\n\n{rule}\n")
    out.write("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for row in rows:
        out.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    out.write(rule + "\n\n")


def mw(watts):
    return f"{watts * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder (holds power/ and activity/)")
    parser.add_argument("--netlist", required=True, help="final netlist of that run")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the cells")
    parser.add_argument("--label", required=True, help="name of the run in the tables")
    args = parser.parse_args()

    power = read_power(f"{args.run}/power/instances.tsv")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    netlist = read_netlist(args.netlist)
    cells = read_liberty(args.liberty)
    graph = Graph(netlist, cells)
    names = {name.lstrip("\\"): name for name in netlist.instances}
    physical = {name for name, entry in power.items()
                if name not in names and re.search(r"__(fill|tapvpwrvgnd|decap)", entry[0])}
    missing = [name for name in power if name not in names and name not in physical]
    if missing:
        sys.exit(f"power_budget: {len(missing)} instances of the power report are not in the netlist, e.g. {missing[0]}")

    loads = collections.defaultdict(list)
    for inst, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin not in cell.outputs:
                loads[netlist.net(net)].append((inst, pin))

    # Clock network: buffers, inverters and gates reached from the clock ports
    clock_cells = set()
    frontier = [port for port in CLOCK_PORTS]
    while frontier:
        net = netlist.net(frontier.pop())
        for inst, pin in loads.get(net, []):
            cell = graph.master(inst)
            if inst in clock_cells or cell is None:
                continue
            if cell.clock_gate and pin == "CLK" or cell.passing() and not cell.sequential:
                clock_cells.add(inst)
                frontier.extend(net for pin, net in netlist.instances[inst][1].items() if pin in cell.outputs)

    registers = {inst for inst, (master, _) in netlist.instances.items()
                 if graph.master(inst) is not None and graph.master(inst).sequential == "ff"}
    gates = {inst for inst in clock_cells if graph.master(inst).clock_gate}

    def gate_of(inst):
        cell = graph.master(inst)
        net = graph.pin_net(inst, cell.clock) if cell.clock else None
        for _ in range(64):
            if net is None or net not in graph.driver:
                return None
            driver, _ = graph.driver[net]
            if driver in gates:
                return driver
            passing = graph.master(driver).passing()
            if passing is None:
                return None
            net = graph.pin_net(driver, passing[0])
        return None

    # Each clock cell takes the unit of most of the registers below it
    below = collections.defaultdict(collections.Counter)
    register_gate = {}
    for inst in sorted(registers):
        gate = gate_of(inst)
        register_gate[inst] = gate
        unit = unit_of(inst)
        cell = graph.master(inst)
        net = graph.pin_net(inst, cell.clock)
        for _ in range(64):
            if net is None or net not in graph.driver:
                break
            driver, _ = graph.driver[net]
            if driver not in clock_cells:
                break
            below[driver][unit] += 1
            driver_cell = graph.master(driver)
            net = graph.pin_net(driver, "CLK" if driver_cell.clock_gate else driver_cell.passing()[0])

    # Logic takes the unit of the nearest register or port that it feeds
    owner = {}
    queue = collections.deque()
    for inst in sorted(registers):
        for pin, net in netlist.instances[inst][1].items():
            if pin in graph.master(inst).inputs and pin != graph.master(inst).clock:
                queue.append((netlist.net(net), unit_of(inst)))
    for port, direction in netlist.ports.items():
        if direction == "output":
            queue.append((netlist.net(port), "ports"))
    while queue:
        net, unit = queue.popleft()
        if net not in graph.driver:
            continue
        inst, _ = graph.driver[net]
        if inst in owner or inst in registers or inst in clock_cells:
            continue
        owner[inst] = unit
        cell = graph.master(inst)
        for pin, source in netlist.instances[inst][1].items():
            if pin in cell.inputs:
                queue.append((netlist.net(source), unit))

    clock_rate = activity[CLOCK_PORTS[0]][0]
    totals = collections.Counter()
    out = sys.stdout

    # Classes
    by_class = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, internal, switching, leakage, total) in power.items():
        inst = names.get(name)
        if name in physical:
            kind = "fill, tap and decap"
        elif master.startswith("sky130_sram"):
            kind = "macros, Liberty part only"
        elif SPARE.match(name):
            kind = "spare cells"
        elif inst in clock_cells:
            kind = "clock tree and gates"
        elif inst in registers:
            kind = "registers"
        elif any(re.match(pattern, name) for _, pattern in ADDED):
            kind = "cells added by layout"
        else:
            kind = "logic from synthesis"
        by_class[kind][0] += 1
        by_class[kind][1] += total
        totals["all"] += total
    rows = [(kind, count, mw(watts), f"{100 * watts / totals['all']:.1f}")
            for kind, (count, watts) in sorted(by_class.items(), key=lambda item: -item[1][1])]
    rows.append(("total", sum(v[0] for v in by_class.values()), mw(totals["all"]), "100.0"))
    table(f"Power by class, {args.label}.", ("class", "cells", "mW", "%"), rows, out)

    # Clock tree by branch
    def upstream_gate(inst):
        net = graph.pin_net(inst, graph.master(inst).passing()[0])
        for _ in range(64):
            if net is None or net not in graph.driver:
                return False
            driver, _ = graph.driver[net]
            if driver in gates:
                return True
            if driver not in clock_cells:
                return False
            net = graph.pin_net(driver, graph.master(driver).passing()[0])
        return False

    branches = collections.defaultdict(lambda: [0, 0.0])
    for inst in clock_cells:
        name = inst.lstrip("\\")
        total = power[name][4]
        output = [net for pin, net in netlist.instances[inst][1].items() if pin in graph.master(inst).outputs]
        leaf = any(load in registers for net in output for load, _ in loads.get(netlist.net(net), []))
        if inst in gates:
            branch = "clock gates"
        elif leaf:
            unit = unit_label(min(below[inst].items(), key=lambda item: (-item[1], item[0]))[0])
            branch = f"leaf buffers, {unit}, {'gated' if upstream_gate(inst) else 'free'}"
        elif re.match(r"clk_(eco_)?balance_", name):
            branch = "balance delay cells"
        elif name.startswith("clk_leaf_"):
            branch = "leaf tree levels above the leaves"
        elif name.startswith("clk_gate_hub_"):
            branch = "gate hubs"
        elif name.startswith("clk_"):
            branch = "root, trunk and taps"
        else:
            branch = "ring clock tree and forwarded clock"
        branches[branch][0] += 1
        branches[branch][1] += total
    rows = [(branch, count, mw(watts)) for branch, (count, watts) in sorted(branches.items(), key=lambda item: -item[1][1])]
    rows.append(("total", sum(v[0] for v in branches.values()), mw(sum(v[1] for v in branches.values()))))
    table(f"Clock tree by branch, {args.label}. A leaf buffer drives register clock pins and is named after "
          "the unit of most of them.", ("branch", "cells", "mW"), rows, out)

    # Registers by unit
    units = collections.defaultdict(lambda: {"gated": [0, 0.0, 0.0, 0.0], "free": [0, 0.0, 0.0, 0.0]})
    for inst in registers:
        name = inst.lstrip("\\")
        if name not in power:
            continue
        entry = units[unit_label(unit_of(name))]["gated" if register_gate[inst] else "free"]
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        data = activity.get(f"{name}.Q", (0.0, 0.0))[0]
        entry[0] += 1
        entry[1] += power[name][4]
        entry[2] += clock / clock_rate
        entry[3] += data / clock if clock else 0.0
    rows = []
    for unit, kinds in sorted(units.items(), key=lambda item: -(item[1]["gated"][1] + item[1]["free"][1])):
        for kind in ("free", "gated"):
            count, watts, clock, data = kinds[kind]
            if count:
                rows.append((unit, kind, count, mw(watts), f"{1e6 * watts / count:.2f}",
                             f"{clock / count:.2f}", f"{data / count:.3f}"))
    table(f"Registers by unit, {args.label}. Clock share is the share of edges that reach the register's "
          "clock pin, data the toggles of its output per clock edge that reaches it.",
          ("unit", "clock", "registers", "mW", "uW each", "clock share", "data"), rows, out)

    # Logic by unit
    logic = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, internal, switching, leakage, total) in power.items():
        inst = names.get(name)
        if name in physical or inst in clock_cells or inst in registers or master.startswith("sky130_sram"):
            continue
        if any(re.match(pattern, name) for _, pattern in ADDED):
            continue
        unit = "spares" if SPARE.match(name) else unit_label(owner.get(inst, "unattributed"))
        logic[unit][0] += 1
        logic[unit][1] += total
    rows = [(unit, count, mw(watts)) for unit, (count, watts) in sorted(logic.items(), key=lambda item: -item[1][1])]
    rows.append(("total", sum(v[0] for v in logic.values()), mw(sum(v[1] for v in logic.values()))))
    table(f"Logic from synthesis by unit, {args.label}. A cell belongs to the unit of the nearest register "
          "that it feeds.", ("unit", "cells", "mW"), rows, out)

    # Cells added by layout
    added = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, internal, switching, leakage, total) in power.items():
        if name in physical or names[name] in clock_cells:
            continue
        for kind, pattern in ADDED:
            if re.match(pattern, name):
                added[kind][0] += 1
                added[kind][1] += total
                break
    rows = [(kind, count, mw(watts)) for kind, (count, watts) in sorted(added.items(), key=lambda item: -item[1][1])]
    rows.append(("total", sum(v[0] for v in added.values()), mw(sum(v[1] for v in added.values()))))
    table(f"Cells added by layout outside the clock tree, {args.label}, by the step that added them. "
          "A cell's power includes the switching of the net it drives.", ("step", "cells", "mW"), rows, out)

    # Spare cells: leakage, and the clock pins of the spare flops
    spares = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage, total) in power.items():
        match = re.match(r"^spare_c\d+_([a-z]+)\d+$", name)
        if not match:
            continue
        entry = spares[match.group(1)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += leakage
        entry[3] += total
    if spares:
        rows = [(kind, count, mw(internal), f"{1e9 * leakage:.1f}", mw(total))
                for kind, (count, internal, leakage, total) in sorted(spares.items(), key=lambda item: -item[1][3])]
        rows.append(("total", sum(v[0] for v in spares.values()), mw(sum(v[1] for v in spares.values())),
                     f"{1e9 * sum(v[2] for v in spares.values()):.1f}", mw(sum(v[3] for v in spares.values()))))
        table(f"Spare cells by kind, {args.label}. Their inputs are tied, so internal power is that of the "
              "spare flops' clock pins.", ("kind", "cells", "internal mW", "leakage nW", "mW"), rows, out)

    # Clock gates
    copies = collections.defaultdict(list)
    for gate in gates:
        base = re.sub(r"_copy\d+$", "", gate.lstrip("\\"))
        base = re.sub(r"[^A-Za-z0-9]+", "_", base).strip("_")
        copies[base].append(gate)
    counts = collections.Counter(register_gate[inst] for inst in registers if register_gate[inst])
    rows = []
    for base, members in sorted(copies.items()):
        count = sum(counts[gate] for gate in members)
        shares = []
        for gate in members:
            output = next(pin for pin in netlist.instances[gate][1] if pin in graph.master(gate).outputs)
            rate = activity.get(f"{gate.lstrip(chr(92))}.{output}", (None,))[0]
            if rate is None:
                sys.exit(f"power_budget: no activity for {gate}.{output}")
            shares.append(rate / clock_rate)
        rows.append((base, len(members), count, f"{max(shares):.3f}"))
    gated = sum(counts.values())
    rows.append(("total", sum(len(m) for m in copies.values()), gated, ""))
    table(f"Clock gates, {args.label}: copies placed, registers behind them and the share of clock edges "
          f"that pass. {gated} of {len(registers)} registers ({100 * gated / len(registers):.1f}%) are behind a gate.",
          ("gate", "copies", "registers", "open share"), rows, out)


if __name__ == "__main__":
    main()
