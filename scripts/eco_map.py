#!/usr/bin/env python3
# ============================================================================
# eco_map.py   patch cells onto the base's free spares
# ============================================================================

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO"}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_base(path):
    base = {"spares": [], "taps": {}, "sinks": {}, "revision": {}, "flops": {}}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "spare":
            name, master, spare_kind, cluster, x, y, used = fields[1:]
            base["spares"].append({"name": name, "master": master, "kind": spare_kind, "cluster": int(cluster),
                                   "x": float(x), "y": float(y), "used": used == "1"})
        elif kind == "tap":
            port, net, inst, pin, x, y = fields[1:]
            base["taps"][port] = {"net": net, "inst": inst, "pin": pin, "x": float(x), "y": float(y)}
        elif kind == "sink":
            port, inst, pin, x, y = fields[1:]
            base["sinks"][port] = {"inst": inst, "pin": pin, "x": float(x), "y": float(y)}
        elif kind == "revision":
            bit, inst, master, pins = fields[1:]
            base["revision"][int(bit)] = {"inst": inst, "master": master, "pins": pins.split(",") if pins else []}
        elif kind == "revision_value":
            base["revision_old"], base["revision_new"] = (int(value, 0) for value in fields[1:])
        elif kind == "counter":
            name, width, q_port, next_port, clock, reset, rename = fields[1:]
            base["counter"] = {"name": name, "width": int(width), "q": q_port, "next": next_port,
                               "clock": clock, "reset": reset, "rename": rename == "1"}
        elif kind == "flop":
            name, clock, reset = fields[1:]
            base["flops"][name] = {"clock": clock, "reset": reset}
    return base


def net_token(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text.replace(" ", "")


def read_patch(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = []
    aliases = {}
    for match in re.finditer(r"assign\s+(\S+)\s*=\s*([^;]+);", text):
        aliases[net_token(match.group(1))] = net_token(match.group(2))
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net_token(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        cells.append({"name": name.lstrip("\\"), "master": master, "pins": pins})
    return cells, aliases


# ----------------------------------------------------------------------------
# Placement targets
# ----------------------------------------------------------------------------

def targets(cells, fixed, flop_names, rounds=40):
    """Each movable item sits at the mean of the pins it is wired to."""
    nets = collections.defaultdict(list)
    for cell in cells:
        for net in cell["pins"].values():
            nets[net].append(cell["name"])
    for name, pins in flop_names.items():
        for net in pins:
            nets[net].append(name)

    x0 = sum(point[0] for point in fixed.values()) / len(fixed)
    y0 = sum(point[1] for point in fixed.values()) / len(fixed)
    where = {cell["name"]: (x0, y0) for cell in cells}
    where.update({name: (x0, y0) for name in flop_names})
    neighbours = collections.defaultdict(list)
    for net, users in nets.items():
        for user in users:
            neighbours[user].extend([other for other in users if other != user])
            if net in fixed:
                neighbours[user].append(("fixed", net))

    for _ in range(rounds):
        moved = {}
        for name, others in neighbours.items():
            points = [fixed[other[1]] if isinstance(other, tuple) else where[other] for other in others]
            if points:
                moved[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        where.update(moved)
    return where


def nearest(spares, master, point, taken):
    best = None
    for spare in spares:
        if spare["master"] != master or spare["used"] or spare["name"] in taken:
            continue
        distance = abs(spare["x"] - point[0]) + abs(spare["y"] - point[1])
        if best is None or distance < best[0]:
            best = (distance, spare)
    return best


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def plan(base, cells, aliases):
    counter = base["counter"]
    width = counter["width"]
    new_net = lambda net: "eco_r1v3_" + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")

    # Base nets of the patch's ports, new nets for its outputs and inside
    def resolve(net):
        net = aliases.get(net, net)
        if net in base["taps"]:
            return base["taps"][net]["net"]
        if re.fullmatch(r"\d+'b[01]", net):
            return net
        return new_net(net)

    problems = []
    q_ports = [f"{counter['q']}[{bit}]" for bit in range(width)]
    next_ports = [f"{counter['next']}[{bit}]" for bit in range(width)]
    for port in q_ports:
        base["taps"][port] = {"net": new_net(port), "inst": None}

    # Fixed points: tap pins and sink pins, by the patch net they stand for
    fixed = {}
    for port, tap in base["taps"].items():
        if tap.get("inst"):
            fixed[port] = (tap["x"], tap["y"])
    for port, sink in base["sinks"].items():
        fixed[port] = (sink["x"], sink["y"])

    flop_names = {f"flop{bit}": (q_ports[bit], next_ports[bit]) for bit in range(width)}
    where = targets(cells, fixed, flop_names)

    # Flops first: they hold the loop of the counter in place
    taken = {}
    assignment = []
    spares = base["spares"]
    flop_masters = sorted({spare["master"] for spare in spares if spare["kind"] == "dff"})
    for bit in range(width):
        point = where[f"flop{bit}"]
        best = None
        for master in flop_masters:
            found = nearest(spares, master, point, taken)
            if found and (best is None or found[0] < best[0]):
                best = found
        if best is None:
            problems.append(f"no free spare flop for {counter['name']}[{bit}]")
            continue
        taken[best[1]["name"]] = f"{counter['name']}[{bit}]"
        assignment.append(("flop", bit, best[1], best[0], point))

    # Gates in order of their distance to the taps, nearest first
    order = sorted(cells, key=lambda cell: min(
        (abs(where[cell["name"]][0] - point[0]) + abs(where[cell["name"]][1] - point[1])
         for point in fixed.values()), default=0.0))
    for cell in order:
        found = nearest(spares, cell["master"], where[cell["name"]], taken)
        if found is None:
            problems.append(f"no free spare {cell['master']} for patch cell {cell['name']}")
            continue
        taken[found[1]["name"]] = cell["name"]
        assignment.append(("gate", cell, found[1], found[0], where[cell["name"]]))

    # Connections
    lines = []
    by_name = {spare["name"]: spare for spare in spares}
    for entry in assignment:
        if entry[0] == "flop":
            _, bit, spare, _, _ = entry
            lines.append(("connect", spare["name"], "D", resolve(next_ports[bit])))
            lines.append(("connect", spare["name"], "Q", new_net(q_ports[bit])))
            flop = base["flops"].get(spare["name"], {"clock": "-", "reset": "-"})
            if flop["clock"] == "-" or re.fullmatch(r"spare_c\d+_(lo|hi)", flop["clock"]):
                lines.append(("connect", spare["name"], "CLK", counter["clock"]))
            if flop["reset"] == "-" or re.fullmatch(r"spare_c\d+_(lo|hi)", flop["reset"]):
                lines.append(("connect", spare["name"], "RESET_B", counter["reset"]))
            if counter["rename"]:
                lines.append(("rename", spare["name"], f"{counter['name']}[{bit}]"))
        else:
            _, cell, spare, _, _ = entry
            for pin, net in cell["pins"].items():
                net = resolve(net)
                if re.fullmatch(r"\d+'b[01]", net):
                    net = f"spare_c{spare['cluster']:02d}_{'hi' if net.endswith('1') else 'lo'}"
                lines.append(("connect", spare["name"], pin, net))
    for port, sink in base["sinks"].items():
        lines.append(("connect", sink["inst"], sink["pin"], resolve(port)))

    # Revision bits switched between the tie cell's two pins
    old, new = base["revision_old"], base["revision_new"]
    for bit, cell in sorted(base["revision"].items()):
        reads = 1 if "HI" in cell["pins"] else 0 if "LO" in cell["pins"] else None
        if reads != (old >> bit) & 1 or len(cell["pins"]) != 1:
            problems.append(f"revision bit {bit}: {cell['inst']} drives {cell['pins']}, "
                            f"not the base's value {old:#06x}")
            continue
        wanted = (new >> bit) & 1
        if wanted != reads:
            lines.append(("revision", cell["inst"], cell["pins"][0], "HI" if wanted else "LO"))
    if len(base["revision"]) != 16:
        problems.append(f"{len(base['revision'])} revision tie cells in the base, not 16")

    return lines, assignment, problems


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(base, assignment, problems, lines, out):
    spares = base["spares"]
    free = collections.Counter(spare["master"] for spare in spares if not spare["used"])
    used = collections.Counter(entry[2]["master"] for entry in assignment)
    distances = collections.defaultdict(list)
    for entry in assignment:
        distances[entry[2]["master"]].append(entry[3])
    clusters = collections.Counter(entry[2]["cluster"] for entry in assignment)

    print("Spares used by master\n", file=out)
    print(f"{'master':34s} {'free':>5s} {'used':>5s} {'mean um':>8s} {'max um':>8s}", file=out)
    for master in sorted(set(free) | set(used)):
        values = distances.get(master, [])
        mean = sum(values) / len(values) if values else 0.0
        print(f"{master:34s} {free[master]:5d} {used[master]:5d} {mean:8.1f} {max(values, default=0.0):8.1f}",
              file=out)
    print(f"{'total':34s} {sum(free.values()):5d} {sum(used.values()):5d}\n", file=out)

    print("Clusters used\n", file=out)
    for cluster, count in sorted(clusters.items()):
        print(f"spare_c{cluster:02d}  {count:4d} cells", file=out)
    print("", file=out)

    print("Distance is the Manhattan distance from the spare to the mean of the pins that the\n"
          "patch cell is wired to.\n", file=out)
    print(f"{'patch cell':24s} {'master':34s} {'spare':24s} {'um':>8s}", file=out)
    for entry in assignment:
        label = f"flop {entry[1]}" if entry[0] == "flop" else entry[1]["name"]
        print(f"{label:24s} {entry[2]['master']:34s} {entry[2]['name']:24s} {entry[3]:8.1f}", file=out)
    print("", file=out)

    revisions = [line for line in lines if line[0] == "revision"]
    print(f"Revision: {base['revision_old']:#06x} to {base['revision_new']:#06x}, "
          f"{len(revisions)} tie cells switched", file=out)
    for line in revisions:
        print(f"  {line[1]}  {line[2]} -> {line[3]}", file=out)
    print("", file=out)
    if problems:
        print("FAIL  the base cannot take the patch:", file=out)
        for problem in problems:
            print(f"  {problem}", file=out)
    else:
        print(f"PASS  {len(assignment)} spares mapped, {len(lines)} pin changes", file=out)


def main():
    parser = argparse.ArgumentParser(description="Map an ECO patch onto spare cells.")
    parser.add_argument("--base", required=True, help="spares, taps and sinks written by taps.tcl")
    parser.add_argument("--patch", required=True, help="patch netlist on spare masters")
    parser.add_argument("--plan", required=True, help="pin changes for map.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = read_base(args.base)
    cells, aliases = read_patch(args.patch)
    lines, assignment, problems = plan(base, cells, aliases)
    with open(args.plan, "w") as out:
        for line in lines:
            print("\t".join(line), file=out)
    with open(args.report, "w") as out:
        report(base, assignment, problems, lines, out)
    print(open(args.report).read().splitlines()[-1] if not problems else "\n".join(problems))
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
