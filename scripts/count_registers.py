#!/usr/bin/env python3
# ============================================================================
# count_registers.py   register bits by unit and clock gate
# ============================================================================

import argparse
import collections
import hashlib
import os
import pathlib
import re
import sys

import netlist as gates

ROOT = pathlib.Path(__file__).resolve().parent.parent
LIBERTY = (pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) /
           "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")

ROOT_CLOCK = "clk"
RING_CLOCK = "ring_clk"
MACRO = re.compile(r"^sky130_sram_")
COPY = re.compile(r"(_copy\d+)+$")

# Names are matched in both forms, dotted as synthesis writes them and with
# underscores as the layout writes the cells it adds.
SEP = r"(?:\.|_)"
INDEX = r"(?:\[\d+\]|_\d+)"
UNITS = (
    ("spares", "spare cells", r"^spare_"),
    ("scan", "scan lock-up", r"^scan_lockup_"),
    ("u_seq", "cce_seq", rf"^u_seq{SEP}"),
    ("u_pivot", "cce_pivot", rf"^u_pivot{SEP}"),
    ("g_lane", "cce_lane (two)", rf"^g_lane{INDEX}{SEP}"),
    ("g_bank", "cce_bank (four)", rf"^g_bank{INDEX}{SEP}"),
    ("u_ingest", "cce_ingest", rf"^u_ingest\."),
    ("u_out", "cce_out", rf"^u_out\."),
    ("u_xbar", "cce_xbar", rf"^u_xbar{SEP}"),
    ("u_regs", "cce_regs", rf"^u_regs{SEP}"),
    ("u_ring", "cce_ring", rf"^u_ring{SEP}"),
    ("u_core_reset", "cce_reset_sync", rf"^u_core_reset{SEP}"),
)
TOP = ("cce", "cce (top level)")
ORDER = [unit for unit, _, _ in UNITS if unit not in ("spares", "scan")] + [TOP[0]]
MODULE = dict([(unit, module) for unit, module, _ in UNITS] + [TOP])


def plain(name):
    return name.lstrip("\\")


def unit_of(name):
    name = plain(name)
    for unit, _, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return TOP[0]


def key(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", plain(name)).strip("_")


class Untraced(Exception):
    pass


# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------

class Clocks:
    def __init__(self, graph):
        self.graph = graph
        self.originals = {}
        for name, (master, _) in graph.netlist.instances.items():
            cell = graph.cells.get(master)
            if cell and cell.clock_gate and not COPY.search(plain(name)):
                self.originals[key(name)] = plain(name)
        self.roots = {}

    def original(self, gate):
        """Folds a layout copy of a clock gate into the gate it was cloned from."""
        name = plain(gate)
        stem = COPY.sub("", name)
        if stem == name:
            return name
        if key(stem) not in self.originals:
            raise Untraced(f"clock gate copy {name} has no original gate {stem}")
        return self.originals[key(stem)]

    def gate_root(self, gate):
        if gate not in self.roots:
            cell = self.graph.master(gate)
            kind, name, _ = self.graph.source(self.graph.pin_net(gate, "CLK"))
            if kind != "port" or name not in (ROOT_CLOCK, RING_CLOCK):
                raise Untraced(f"clock gate {plain(gate)} ({cell.name}) pin CLK: {describe(kind, name)}")
            self.roots[gate] = name
        return self.roots[gate]

    def source(self, inst):
        """(kind, name, inversions) of a register's clock: ("gate", original
        gate, ...) or ("port", clk or ring_clk, ...)."""
        cell = self.graph.master(inst)
        if not cell.clock:
            raise Untraced(f"{plain(inst)} ({cell.name}): the Liberty names no clock pin")
        kind, name, inversions = self.graph.source(self.graph.pin_net(inst, cell.clock))
        if kind == "port" and name in (ROOT_CLOCK, RING_CLOCK):
            return "port", name, inversions
        if kind == "pin" and self.graph.master(name[0]).clock_gate:
            if self.gate_root(name[0]) != ROOT_CLOCK:
                raise Untraced(f"clock gate {plain(name[0])} is not on {ROOT_CLOCK}")
            return "gate", self.original(name[0]), inversions
        raise Untraced(f"{plain(inst)} ({cell.name}) pin {cell.clock}: {describe(kind, name)}")


def in_use(graph, inst):
    """A spare flop is free while its data input comes from a tie cell."""
    kind, name, _ = graph.source(graph.pin_net(inst, "D"))
    if kind == "constant":
        return False
    return not (kind == "pin" and not graph.master(name[0]).inputs)


def describe(kind, name):
    if kind == "constant":
        return f"tied to {name}"
    if kind == "port":
        return f"comes from port {name}, not a clock"
    if kind == "pin":
        return f"comes from {plain(name[0])}/{name[1]}, neither a buffer, an inverter nor a clock gate"
    return f"net {name} has no driver"


# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------

def count(graph):
    clocks = Clocks(graph)
    units = collections.defaultdict(collections.Counter)
    by_gate = collections.Counter({name: 0 for name in clocks.originals.values()})
    gate_units = collections.defaultdict(set)
    copies = collections.Counter()
    spares = collections.Counter()
    latches = collections.Counter()
    cells = collections.Counter()
    falling = []
    macros = 0
    errors = []

    for inst, (master, _) in graph.netlist.instances.items():
        cell = graph.cells.get(master)
        if cell is None:
            if MACRO.match(master):
                macros += 1
            else:
                errors.append(f"{plain(inst)}: cell {master} has no Liberty model")
            continue
        if cell.clock_gate:
            try:
                original = clocks.original(inst)
            except Untraced as error:
                errors.append(str(error))
                continue
            if original != plain(inst):
                copies[original] += 1
            continue
        if not cell.sequential:
            continue

        try:
            kind, source, inversions = clocks.source(inst)
        except Untraced as error:
            errors.append(str(error))
            continue
        label = source if kind == "port" else "gate"
        unit = unit_of(inst)

        if cell.sequential == "latch":
            latches[(unit, master, "clock gate" if kind == "gate" else source)] += 1
            continue
        if unit == "spares":
            spares[(master, source, "used" if in_use(graph, inst) else "free")] += 1
            continue
        if unit == "scan":
            errors.append(f"{plain(inst)}: a flop named as a scan lock-up")
            continue

        cells[master] += 1
        units[unit][label] += 1
        if kind == "gate":
            by_gate[source] += 1
            gate_units[source].add(unit)
        if inversions % 2:
            falling.append(plain(inst))

    return {
        "units": units, "gates": by_gate, "gate_units": gate_units, "copies": copies,
        "spares": spares, "latches": latches, "cells": cells, "falling": falling,
        "macros": macros, "errors": errors,
    }


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{value:<{width}}" for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(value):<{width}}" for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def shown(path):
    """A path as a command run from the repository root would name it."""
    path = pathlib.Path(path).resolve()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        parts = path.parts
        if "build" in parts:
            return str(pathlib.Path(*parts[len(parts) - parts[::-1].index("build") - 1:]))
        return path.name


def report(result, arguments):
    units = result["units"]
    gated = sum(counter["gate"] for counter in units.values())
    free = sum(counter[ROOT_CLOCK] for counter in units.values())
    ring = sum(counter[RING_CLOCK] for counter in units.values())
    total = gated + free + ring
    digest = hashlib.sha256(pathlib.Path(arguments.netlist).read_bytes()).hexdigest()[:12]
    command = f"python3 scripts/count_registers.py {shown(arguments.netlist)}"
    for option in ("title", "label"):
        if getattr(arguments, option):
            command += f' --{option} "{getattr(arguments, option)}"'
    if arguments.out:
        command += f" --out {shown(arguments.out)}"

    text = [
        f".. Generated by scripts/count_registers.py from {shown(arguments.netlist)}"
        f" (sha256 {digest}...); do not edit.",
        f".. Command, from the repository root: {command}",
        "",
        "=" * len(arguments.title),
        arguments.title,
        "=" * len(arguments.title),
        "",
    ]
    subject = f"The netlist of {arguments.label}" if arguments.label else "The netlist"
    gates_used = sum(1 for bits in result["gates"].values() if bits)
    text.append(
        f"{subject} holds {total} register bits of the design, one flip-flop each. "
        f"Of these, {gated} are behind {gates_used} of its {len(result['gates'])} clock gates, "
        f"{free} are on ``{ROOT_CLOCK}`` without a gate and {ring} are on ``{RING_CLOCK}``. "
        f"Each clock pin was traced back through buffers and inverters to a gate or a clock port. "
        f"The {result['macros']} SRAM macros are not registers.")
    if result["falling"]:
        text[-1] += (f" {len(result['falling'])} flip-flops see an inverted clock, "
                     f"first ``{result['falling'][0]}``.")
    text.append("")

    text.append("The register bits by unit are the following.")
    text.append("")
    rows = []
    for unit in ORDER:
        counter = units.get(unit)
        if not counter:
            continue
        rows.append([unit, MODULE[unit], counter["gate"], counter[ROOT_CLOCK], counter[RING_CLOCK],
                     sum(counter.values())])
    rows.append(["total", "", gated, free, ring, total])
    text.append(table(["instances", "module", "gated", "free on clk", "on ring_clk", "total"], rows))
    text.append("")

    sentence = "The register bits behind each clock gate are the following."
    if result["copies"]:
        sentence += " The copies that the layout made of a gate count with it."
    text.append(sentence)
    text.append("")
    rows = []
    for gate in sorted(result["gates"], key=lambda name: (ORDER.index(unit_of(name)) if unit_of(name) in ORDER
                                                          else len(ORDER), name)):
        row = [f"``{gate}``", ", ".join(sorted(result["gate_units"][gate])) or "none",
               result["gates"][gate]]
        if result["copies"]:
            row.append(result["copies"][gate])
        rows.append(row)
    header = ["gate", "registers in", "bits"] + (["copies"] if result["copies"] else [])
    text.append(table(header, rows))
    text.append("")

    text.append("The flip-flop cells of the design's registers are the following.")
    text.append("")
    text.append(table(["cell", "count"], [[cell, number] for cell, number in sorted(result["cells"].items())]))
    text.append("")

    if result["latches"]:
        text.append("Latches other than those inside the clock gates are listed apart.")
        text.append("")
        rows = [[MODULE.get(unit, unit), master, source, number]
                for (unit, master, source), number in sorted(result["latches"].items())]
        text.append(table(["kind", "cell", "enable from", "count"], rows))
    else:
        text.append("The netlist has no latches besides those inside the clock gates.")
    text.append("")

    if result["spares"]:
        text.append("Spare flip-flops are listed apart and are not part of the design's registers. "
                    "A spare counts as used when its data input is not tied.")
        text.append("")
        rows = [[master, source, use, number] for (master, source, use), number in sorted(result["spares"].items())]
        text.append(table(["cell", "clock from", "data", "count"], rows))
    else:
        text.append("The netlist has no spare flip-flops.")
    text.append("")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Counts register bits by unit and clock gate.")
    parser.add_argument("netlist", help="flat gate-level netlist (synthesis or layout)")
    parser.add_argument("--liberty", default=str(LIBERTY))
    parser.add_argument("--title", default="Register bits counted from the netlist")
    parser.add_argument("--label", default="", help="what the netlist was made from, for the text")
    parser.add_argument("--out", help="RST file to write")
    arguments = parser.parse_args()

    cells = gates.read_liberty(arguments.liberty)
    if not cells:
        print(f"REGISTERS FAIL  no cells in {arguments.liberty}", file=sys.stderr)
        sys.exit(1)
    graph = gates.Graph(gates.read_netlist(arguments.netlist), cells)
    result = count(graph)
    if graph.netlist.module is None or not result["units"]:
        result["errors"].append(f"{arguments.netlist} holds no module with registers")

    if result["errors"]:
        result["errors"] = list(dict.fromkeys(result["errors"]))
        for error in result["errors"][:20]:
            print(f"REGISTERS FAIL  {error}", file=sys.stderr)
        if len(result["errors"]) > 20:
            print(f"REGISTERS FAIL  and {len(result['errors']) - 20} more", file=sys.stderr)
        sys.exit(1)

    text = report(result, arguments)
    if arguments.out:
        pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.out).write_text(text)
    print(text)


if __name__ == "__main__":
    main()
