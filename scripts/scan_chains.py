#!/usr/bin/env python3
# ============================================================================
# scan_chains.py   scan chain tracing, shift patterns and response check
# ============================================================================

import argparse
import json
import pathlib
import random
import re
import sys

import netlist as gates

CHAINS = 8
RING_CHAIN = 7
CHAIN_CLOCK = {chain: ("ring_clk" if chain == RING_CHAIN else "clk") for chain in range(CHAINS)}


def fail(message):
    print(f"SCAN FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def flops_by_scan(graph):
    """Names of the scan flops and of the flops without scan."""
    scan, plain = [], []
    for name, (master, pins) in graph.netlist.instances.items():
        cell = graph.cells.get(master)
        if cell and cell.sequential == "ff":
            (scan if "SCD" in cell.inputs and "SCE" in cell.inputs else plain).append(name)
    return scan, plain


def trace_chain(graph, chain, limit):
    """Walks from scan_out[chain] back to scan_in[chain].

    Returns the stages from scan_in to scan_out as dicts, or raises
    ValueError naming where the chain breaks.
    """
    stages = []
    seen = set()
    net = f"scan_out[{chain}]"
    inversions = 0
    where = f"scan_out[{chain}]"
    while True:
        kind, name, hops = graph.source(net)
        inversions += hops
        if kind == "port":
            if name != f"scan_in[{chain}]":
                raise ValueError(f"chain {chain} starts at port {name} instead of scan_in[{chain}]")
            break
        if kind != "pin":
            raise ValueError(f"chain {chain} breaks at {where}: its scan data comes from {kind} {name}")
        inst, pin = name
        cell = graph.master(inst)
        if inst.startswith("scan_out_gate_") and pin in cell.outputs:
            net = graph.pin_net(inst, "A")
            where = f"{inst}.A"
            continue
        if inst in seen or len(stages) > limit:
            raise ValueError(f"chain {chain} closes a loop at {inst}")
        seen.add(inst)
        if cell.sequential == "ff" and "SCD" in cell.inputs and pin in cell.outputs:
            stages.append({"name": inst, "cell": cell.name, "kind": "flop"})
            net = graph.pin_net(inst, "SCD")
        elif cell.sequential == "latch":
            stages.append({"name": inst, "cell": cell.name, "kind": "lockup"})
            net = graph.pin_net(inst, "D")
        else:
            raise ValueError(f"chain {chain} breaks at {where}: driven by {cell.name} {inst}, not a scan stage")
        where = f"{inst}.{'SCD' if stages[-1]['kind'] == 'flop' else 'D'}"
    stages.reverse()
    for stage in stages:
        stage["clock"] = graph.clock_root(stage["name"])
    return stages, inversions


def loop_note(graph, start):
    """Says whether a flop left off every chain sits on a closed loop."""
    seen = []
    inst = start
    while inst not in seen:
        seen.append(inst)
        kind, name, _ = graph.source(graph.pin_net(inst, "SCD"))
        if kind != "pin" or "SCD" not in graph.master(name[0]).inputs:
            return ""
        inst = name[0]
    return f" (a closed loop of {len(seen) - seen.index(inst)} flops)"


def trace(arguments):
    cells = gates.read_liberty(arguments.liberty)
    netlist = gates.read_netlist(arguments.netlist)
    graph = gates.Graph(netlist, cells)
    unknown = sorted(master for master in graph.missing if not master.startswith("sky130_sram_"))
    if unknown:
        fail(f"cells without a Liberty model: {', '.join(unknown[:5])}")

    flops, plain = flops_by_scan(graph)
    chains = []
    placed = {}
    errors = []
    for chain in range(CHAINS):
        try:
            stages, inversions = trace_chain(graph, chain, len(flops) + 64)
        except ValueError as error:
            errors.append(str(error))
            chains.append(None)
            continue
        members = [stage["name"] for stage in stages if stage["kind"] == "flop"]
        clocks = sorted({str(stage["clock"]) for stage in stages if stage["kind"] == "flop"})
        for name in members:
            placed.setdefault(name, []).append(chain)
        if clocks != [CHAIN_CLOCK[chain]]:
            errors.append(f"chain {chain} is clocked by {', '.join(clocks)}, the bench drives it with "
                          f"{CHAIN_CLOCK[chain]}")
        chains.append({"chain": chain, "length": len(members), "lockups": len(stages) - len(members),
                       "inversions": inversions, "clock": CHAIN_CLOCK[chain], "stages": stages})

    if plain:
        errors.append(f"{len(plain)} flops without scan, first {sorted(plain)[0]}")
    twice = sorted(name for name, on in placed.items() if len(on) > 1)
    if twice:
        errors.append(f"{len(twice)} scan flops on more than one chain, first {twice[0]}")
    left = sorted(set(flops) - set(placed))
    if left:
        errors.append(f"{len(left)} of {len(flops)} scan flops on no chain, first {left[0]}"
                      f"{loop_note(graph, left[0])}")

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.json", "w") as handle:
        json.dump({"netlist": str(arguments.netlist), "flops": len(flops), "chains": chains}, handle, indent=1)
    with open(out / "chains.rpt", "w") as handle:
        write_report(handle, arguments.netlist, len(flops), len(plain), chains)
    sys.stdout.write(open(out / "chains.rpt").read())
    for error in errors:
        print(f"SCAN FAIL  {error}")
    if errors:
        sys.exit(1)


def write_report(handle, path, flops, plain, chains):
    handle.write(f"netlist              {path}\n")
    handle.write(f"scan flops           {flops}\n")
    handle.write(f"flops without scan   {plain}\n\n")
    handle.write(f"{'chain':<6} {'clock':<9} {'length':>7} {'lockups':>8} {'inversions':>11}  first, last\n")
    for entry in chains:
        if entry is None:
            continue
        stages = entry["stages"]
        ends = f"{stages[0]['name']}, {stages[-1]['name']}" if stages else "-"
        handle.write(f"{entry['chain']:<6} {entry['clock']:<9} {entry['length']:>7} {entry['lockups']:>8} "
                     f"{entry['inversions']:>11}  {ends}\n")


# ----------------------------------------------------------------------------
# Patterns and responses
# ----------------------------------------------------------------------------

def patterns(arguments):
    chains = json.load(open(arguments.chains))["chains"]
    cycles = max(entry["length"] for entry in chains) + arguments.margin
    generator = random.Random(arguments.seed)
    with open(arguments.out, "w") as handle:
        for _ in range(cycles):
            handle.write(f"{generator.getrandbits(CHAINS):0{CHAINS}b}\n")
    print(cycles)


def read_bits(path):
    rows = []
    for line in open(path):
        line = line.strip()
        if line:
            rows.append(line[::-1].lower())
    return rows


def check(arguments):
    chains = json.load(open(arguments.chains))["chains"]
    stimulus = read_bits(arguments.patterns)
    try:
        response = read_bits(arguments.responses)
    except FileNotFoundError:
        fail(f"no responses from the simulator ({arguments.responses})")
    cycles = len(stimulus)
    if len(response) != cycles or any(len(row) != CHAINS for row in response):
        fail(f"the simulator returned {len(response)} cycles of responses for {cycles} cycles of patterns")

    failed = 0
    print(f"{'chain':<6} {'length':>7} {'checked':>8}  result")
    for entry in chains:
        chain, length = entry["chain"], entry["length"]
        invert = entry["inversions"] % 2
        first = None
        for cycle in range(length, cycles):
            expected = str(int(stimulus[cycle - length][chain]) ^ invert)
            got = response[cycle][chain]
            if got != expected:
                first = (cycle, expected, got)
                break
        checked = cycles - length
        if checked <= 0:
            result = "FAIL  chain longer than the run"
        elif first:
            result = f"FAIL  first wrong cycle {first[0]}: expected {first[1]}, got {first[2]}"
        else:
            result = "pass"
        if result != "pass":
            failed += 1
        print(f"{chain:<6} {length:>7} {max(checked, 0):>8}  {result}")
    if failed:
        fail(f"{failed} of {len(chains)} chains shift wrong")
    print(f"SCAN PASS  {len(chains)} chains, {cycles} shift cycles")


# ----------------------------------------------------------------------------
# Faulty copies for the check's own test
# ----------------------------------------------------------------------------

def set_pin(text, inst, pin, value):
    """Rewrites one pin connection of one instance in netlist text."""
    name = re.escape(inst + " " if inst.startswith("\\") else inst)
    statement = re.compile(r"(\b\w+\s+" + name + r"\s*\()([^;]*?)(\)\s*;)", re.S)
    match = statement.search(text)
    if not match:
        raise ValueError(f"instance {inst} not found")
    body, count = re.subn(r"\." + pin + r"\s*\(((?:\\\S+\s)?[^()]*?)\)", lambda _: f".{pin}({value})",
                          match.group(2))
    if count != 1:
        raise ValueError(f"pin {pin} of {inst} not found")
    return text[:match.start(2)] + body + text[match.end(2):]


def pin_text(text, inst, pin):
    name = re.escape(inst + " " if inst.startswith("\\") else inst)
    match = re.search(r"\b\w+\s+" + name + r"\s*\(([^;]*?)\)\s*;", text, re.S)
    return re.search(r"\." + pin + r"\s*\(((?:\\\S+\s)?[^()]*?)\)", match.group(1)).group(1)


def mutate(arguments):
    chains = json.load(open(arguments.chains))["chains"]
    text = open(arguments.netlist).read()
    flops = [stage["name"] for stage in chains[arguments.chain]["stages"] if stage["kind"] == "flop"]
    first = flops[len(flops) // 3]
    if arguments.kind == "swap":
        second = flops[2 * len(flops) // 3]
        one, two = pin_text(text, first, "SCD"), pin_text(text, second, "SCD")
        text = set_pin(text, first, "SCD", two)
        text = set_pin(text, second, "SCD", one)
        print(f"chain {arguments.chain}: scan inputs of {first} and {second} swapped")
    else:
        text = set_pin(text, first, "SCE", "1'b0")
        print(f"chain {arguments.chain}: scan enable of {first} tied low")
    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace")
    command.add_argument("--netlist", required=True)
    command.add_argument("--liberty", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("patterns")
    command.add_argument("--chains", required=True)
    command.add_argument("--margin", type=int, default=64)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--out", required=True)

    command = commands.add_parser("check")
    command.add_argument("--chains", required=True)
    command.add_argument("--patterns", required=True)
    command.add_argument("--responses", required=True)

    command = commands.add_parser("mutate")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--kind", choices=["swap", "scan-enable"], required=True)
    command.add_argument("--chain", type=int, default=3)
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    {"trace": trace, "patterns": patterns, "check": check, "mutate": mutate}[arguments.command](arguments)


if __name__ == "__main__":
    main()
