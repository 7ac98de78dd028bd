#!/usr/bin/env python3
# ============================================================================
# spare_reserve.py   used and free spare cells after an ECO
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys

from defread import read_def, read_lef_sizes

SPARE = re.compile(r"^spare_c(\d+)_([a-z]+)(\d+)$")
REVISION = re.compile(r"^u_regs\.g_revision\[(\d+)\]\.u_bit\.")
KINDS = ("dff", "inv", "nand", "nor", "aoi", "oai", "ao", "xor", "mux", "buf", "bufx", "dly", "diode", "tie")

# The merged cell LEF carries no pin directions, so the library's pin names
# are used. Spare flops are wired into the scan chains, the clock tree and
# the reset in the base, so those pins say nothing about use.
OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO"}
SCAN_CLOCK = {"CLK", "SCD", "SCE", "RESET_B", "SET_B"}
DIODE = re.compile(r"__diode_\d+$")
ANTENNA_LOAD = re.compile(r"^antload\d+$")
PASS = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|inv|clkinv|dlxtn|dlxtp)\w*_\d+$")


def setting(path, name):
    match = re.search(rf"^set\s+{name}\s+(\S+)", pathlib.Path(path).read_text(), re.M)
    if not match:
        sys.exit(f"spare_reserve: no {name} in {path}")
    return float(match.group(1))


def connections(design):
    pins = collections.defaultdict(dict)
    for net, members in design.nets.items():
        for instance, pin in members:
            pins[instance][pin] = net
    return pins


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if re.match(r"g_\w+\[\d+\]$", parts[0]) and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    if parts[0].startswith(("u_", "g_")):
        return parts[0]
    return None


def functional_loads(design, pins, net, driver):
    # Scan paths leave a cluster through hold buffers, repair inverter pairs
    # and lockup latches, so these are followed to the scan input or port at
    # their end. Antenna diodes and loads on the way are no load.
    loads = []
    seen = {net}
    queue = [net]
    while queue:
        current = queue.pop()
        for instance, pin in design.nets.get(current, []):
            if instance == driver or pin == "SCD":
                continue
            master = design.components.get(instance, {}).get("master", "")
            if DIODE.search(master) and not SPARE.match(instance):
                continue
            # Antenna repair hangs a buffer with an open output on a long
            # net as a load; it reads nothing.
            own = pins.get(instance, {})
            if ANTENNA_LOAD.match(instance) and not (own.get("X") or own.get("Y")):
                continue
            own = pins.get(instance, {})
            following = own.get("X") or own.get("Y") or own.get("Q")
            if PASS.search(master) and not SPARE.match(instance) and following:
                if following not in seen:
                    seen.add(following)
                    queue.append(following)
                continue
            loads.append((instance, pin))
    return loads


Spare = collections.namedtuple("Spare", "cluster kind master centre used reasons nets")


def spare_states(design, pins=None):
    pins = pins if pins is not None else connections(design)
    states = {}
    for name, component in design.components.items():
        match = SPARE.match(name)
        if not match:
            continue
        cluster, kind = int(match.group(1)), match.group(2)
        ties = {f"spare_c{cluster:02d}_lo", f"spare_c{cluster:02d}_hi"}
        own = pins.get(name, {})
        reasons = []
        for pin, net in sorted(own.items()):
            members = design.nets.get(net, [])
            if pin in OUTPUTS:
                if kind == "tie":
                    outside = [m for m in members if m[0] != name and not m[0].startswith(f"spare_c{cluster:02d}_")]
                else:
                    outside = functional_loads(design, pins, net, name)
                if outside:
                    reasons.append(f"{pin} drives {len(outside)}")
            elif pin not in SCAN_CLOCK and net not in ties:
                reasons.append(f"{pin} on {net}")
        centre = None
        if component["x"] is not None:
            centre = (component["x"] + component["w"] / 2, component["y"] + component["h"] / 2)
        states[name] = Spare(cluster, kind, component["master"], centre, bool(reasons), reasons, own)
    return states


def order(kind):
    return KINDS.index(kind) if kind in KINDS else len(KINDS)


def sinks(design, net):
    return sorted(design.nets.get(net, []))


def revision(design, pins):
    bits = {}
    for name, own in pins.items():
        match = REVISION.match(name)
        if not match:
            continue
        used = [pin for pin, net in own.items() if len(design.nets.get(net, [])) > 1]
        if used == ["HI"]:
            bits[int(match.group(1))] = 1
        elif used == ["LO"]:
            bits[int(match.group(1))] = 0
        else:
            bits[int(match.group(1))] = None
    return bits


def table(intro, header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [intro, "", rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def read_plan(path):
    planned = set()
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields and fields[0] == "connect" and SPARE.match(fields[1]):
            planned.add(fields[1])
    return planned


def main():
    parser = argparse.ArgumentParser(description="Lists the spare cells that an ECO used and the reserve it leaves.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO layout")
    parser.add_argument("--base", required=True, help="final DEF of the base layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the cell sizes")
    parser.add_argument("--settings", default="flow/settings/spares.tcl", help="for spare_reach")
    parser.add_argument("--plan", help="pin changes of the mapping (plan.tsv); every spare named there must read "
                                       "as used, and no other")
    parser.add_argument("--label", default="the ECO layout", help="name of the layout in the text")
    parser.add_argument("--rst", help="tables in reStructuredText")
    parser.add_argument("--tsv", help="one row a spare, for scripts")
    args = parser.parse_args()

    reach = setting(args.settings, "spare_reach")
    sizes = read_lef_sizes(args.lef)
    eco = read_def(args.def_file, sizes)
    base = read_def(args.base, sizes)
    eco_pins = connections(eco)
    base_pins = connections(base)
    after = spare_states(eco, eco_pins)
    before = spare_states(base, base_pins)
    if not before:
        sys.exit(f"spare_reserve: no spare cells in {args.base}")

    # Consistency with the base
    faults = [f"{name} is not placed" for name, state in sorted(after.items()) if state.centre is None]
    if faults:
        print("\n".join(f"spare_reserve: FAIL {fault}" for fault in faults))
        sys.exit(1)
    for name, state in before.items():
        if name not in after:
            faults.append(f"{name} is in the base but not in the ECO layout")
            continue
        if state.master != after[name].master or state.centre != after[name].centre:
            faults.append(f"{name} changed master or place ({state.master} {state.centre} against "
                          f"{after[name].master} {after[name].centre})")
    for name in after:
        if name not in before:
            faults.append(f"{name} is in the ECO layout but not in the base")

    rewired = {}
    for name, state in after.items():
        if name not in before:
            continue
        changed = []
        for pin in sorted(set(state.nets) | set(before[name].nets)):
            net_after = state.nets.get(pin)
            net_before = before[name].nets.get(pin)
            if net_after != net_before:
                changed.append(f"{pin} {net_before or '-'} > {net_after or '-'}")
            elif pin in OUTPUTS and state.kind != "tie" and sinks(eco, net_after) != sinks(base, net_before):
                changed.append(f"{pin} loads {len(sinks(base, net_before)) - 1} > {len(sinks(eco, net_after)) - 1}")
        if changed:
            rewired[name] = changed
    for name, changed in sorted(rewired.items()):
        if not after[name].used:
            faults.append(f"{name} was rewired ({'; '.join(changed)}) but reads as free")
    for name, state in sorted(after.items()):
        if state.used and name in before and not before[name].used and name not in rewired:
            faults.append(f"{name} reads as used but its pins are those of the base")

    if args.plan:
        planned = read_plan(args.plan)
        newly = {name for name, state in after.items() if state.used and not before.get(name, state).used}
        for name in sorted(planned - newly):
            if name not in before:
                faults.append(f"{name} is in the plan but not in the base")
                continue
            faults.append(f"{name} is in the plan but reads as {'used in the base' if before[name].used else 'free'}")
        for name in sorted(newly - planned):
            faults.append(f"{name} reads as used but is not in the plan")

    used = {name: state for name, state in after.items() if state.used}
    used_before = {name for name, state in before.items() if state.used}
    free = {name: state for name, state in after.items() if not state.used}

    # Free and used by kind
    kind_rows = []
    masters = collections.defaultdict(lambda: [0, 0, 0])
    for name, state in after.items():
        entry = masters[(state.kind, state.master)]
        entry[0] += 1
        entry[1] += state.used
        entry[2] += name in used_before
    for (kind, master), (total, taken, earlier) in sorted(masters.items(),
                                                          key=lambda item: (order(item[0][0]), item[0][1])):
        kind_rows.append((kind, master.replace("sky130_fd_sc_hd__", ""), total, earlier, taken - earlier,
                          total - taken))
    kind_rows.append(("total", "", len(after), len(used_before), len(used) - len(used_before & set(used)),
                      len(free)))

    # By cluster
    members = collections.defaultdict(list)
    for name, state in after.items():
        members[state.cluster].append(state)
    middles = {}
    for cluster, states in members.items():
        xs = [state.centre[0] for state in states if state.centre]
        ys = [state.centre[1] for state in states if state.centre]
        middles[cluster] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    cluster_rows = []
    for cluster in sorted(members):
        counts = collections.Counter(state.kind for state in members[cluster] if not state.used)
        taken = sum(1 for state in members[cluster] if state.used)
        x, y = middles[cluster]
        cluster_rows.append((f"{cluster:02d}", f"{x:.1f}", f"{y:.1f}", len(members[cluster]), taken,
                             " ".join(str(counts[kind]) for kind in KINDS)))

    # Used spares
    used_rows = []
    for name in sorted(used, key=lambda item: (after[item].cluster, order(after[item].kind), item)):
        state = after[name]
        nets = ", ".join(f"{pin} {net}" for pin, net in sorted(state.nets.items())
                         if pin not in SCAN_CLOCK and net not in (f"spare_c{state.cluster:02d}_lo", f"spare_c{state.cluster:02d}_hi"))
        used_rows.append((name, state.master.replace("sky130_fd_sc_hd__", ""), f"{state.centre[0]:.1f}",
                          f"{state.centre[1]:.1f}", nets or "-"))

    # Near each unit
    unit_cells = collections.defaultdict(list)
    for name, component in eco.components.items():
        if component["x"] is None or SPARE.match(name):
            continue
        unit = unit_of(name)
        if unit:
            unit_cells[unit].append((component["x"] + component["w"] / 2, component["y"] + component["h"] / 2))
    unit_rows = []
    free_kinds = [kind for kind in KINDS if kind != "tie"]
    for unit in sorted(unit_cells, key=lambda item: re.sub(r"\d+", lambda m: f"{int(m.group()):04d}", item)):
        points = unit_cells[unit]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        width = max(p[0] for p in points) - min(p[0] for p in points)
        height = max(p[1] for p in points) - min(p[1] for p in points)
        near = collections.Counter(state.kind for state in free.values()
                                   if abs(state.centre[0] - middle[0]) + abs(state.centre[1] - middle[1]) <= reach)
        clusters = sum(1 for m in middles.values() if abs(m[0] - middle[0]) + abs(m[1] - middle[1]) <= reach)
        unit_rows.append((unit, len(points), f"{middle[0]:.1f}", f"{middle[1]:.1f}", f"{width:.0f} x {height:.0f}",
                          clusters, " ".join(str(near[kind]) for kind in free_kinds),
                          sum(near[kind] for kind in free_kinds)))

    # Revision tie cells
    revision_base = revision(base, base_pins)
    revision_eco = revision(eco, eco_pins)

    def word(bits):
        if not bits or any(value is None for value in bits.values()):
            return "unreadable"
        return f"0x{sum(value << index for index, value in bits.items()):04X}"

    flipped = [index for index in sorted(revision_eco) if revision_eco[index] != revision_base.get(index)]
    for index, value in sorted(revision_eco.items()):
        if value is None:
            faults.append(f"revision bit {index} drives both or neither tie output")

    if args.tsv:
        lines = ["\t".join(("instance", "master", "kind", "cluster", "x", "y", "base", "eco", "changed pins"))]
        for name in sorted(after, key=lambda item: (after[item].cluster, item)):
            state = after[name]
            lines.append("\t".join((name, state.master, state.kind, f"{state.cluster:02d}", f"{state.centre[0]:.2f}",
                                    f"{state.centre[1]:.2f}", "used" if name in used_before else "free",
                                    "used" if state.used else "free", "; ".join(rewired.get(name, [])) or "-")))
        pathlib.Path(args.tsv).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.tsv).write_text("\n".join(lines) + "\n")

    if args.rst:
        out = [
            f".. Generated by scripts/spare_reserve.py from the final DEFs of {args.label} and its base. Do not edit.",
            "",
            f"Of the {len(after)} spare cells in {len(members)} clusters, {len(used)} are used and {len(free)} "
            f"are free. The revision tie cells read {word(revision_base)} in the base and {word(revision_eco)} "
            f"after the change ({len(flipped)} of {len(revision_eco)} bits reconnected). A spare counts as used "
            f"when an input other than clock, reset and scan leaves its cluster's tie nets, or when its output "
            f"drives a pin other than a scan input, through buffers, inverter pairs and lockup latches of the "
            f"scan path. A tie cell counts as used when it drives a pin outside its own cluster.",
            "",
            table("The spare cells by kind are counted below.",
                  ("kind", "cell", "cells", "used in base", "used by change", "free"), kind_rows),
            table(f"Free spares within {reach:.0f} um (Manhattan) of the centroid of each unit's cells are listed "
                  f"by kind ({' '.join(free_kinds)}), with the clusters whose middle lies within that reach.",
                  ("unit", "cells", "x um", "y um", "extent um", "clusters", "free by kind", "free"), unit_rows),
            table(f"Each cluster is listed with its middle, its used cells and its free cells by kind "
                  f"({' '.join(KINDS)}).",
                  ("cluster", "x um", "y um", "cells", "used", "free by kind"), cluster_rows),
            table("The used spares and the nets on their inputs and outputs are the following.",
                  ("spare", "cell", "x um", "y um", "nets"), used_rows) if used_rows else "No spare is used.\n",
        ]
        pathlib.Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.rst).write_text("\n".join(out))

    by_kind = ", ".join(f"{row[1]} {row[4]}" for row in kind_rows[:-1] if row[4])
    print(f"spare_reserve: {len(after)} spares, {len(used)} used ({by_kind or 'none'}), {len(free)} free; "
          f"revision {word(revision_base)} > {word(revision_eco)}")
    if faults:
        for fault in faults:
            print(f"spare_reserve: FAIL {fault}")
        sys.exit(1)
    print(f"spare_reserve: PASS, the used spares agree with the pin changes against the base"
          f"{' and with the plan' if args.plan else ''}")


if __name__ == "__main__":
    main()
