#!/usr/bin/env python3
# ============================================================================
# eco_map.py   patch cells onto the base's free spares
# ============================================================================

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO"}

# Wire, in um of Manhattan distance, that a driver of each drive strength
# may take on for the patch before a spare buffer goes in: an o21ai_0 of
# the base reaches 26.6 fF at ss, a drive-1 spare broke the 1.0 ns slew
# limit over 100 to 300 um of hops.
REACH = {0: 30.0, 1: 120.0, 2: 200.0, 4: 300.0}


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
            port, net, inst, pin, x, y, driver = fields[1:]
            base["taps"][port] = {"net": net, "inst": inst, "pin": pin, "x": float(x), "y": float(y),
                                  "driver": driver}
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
            name, clock, reset, q_net = fields[1:]
            base["flops"][name] = {"clock": clock, "reset": reset, "q": q_net}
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
    if not cells and not flop_names:
        return {}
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


def function_of(master):
    """Master without its drive: nand2_1 and nand2_2 take each other's place."""
    return re.sub(r"_\d+$", "", master)


def drive_of(master):
    drive = re.search(r"_(\d+)$", master)
    return int(drive.group(1)) if drive else 0


def nearest(spares, master, point, taken):
    best = None
    for spare in spares:
        if function_of(spare["master"]) != function_of(master) or spare["used"] or spare["name"] in taken:
            continue
        distance = abs(spare["x"] - point[0]) + abs(spare["y"] - point[1])
        if best is None or distance < best[0]:
            best = (distance, spare)
    return best


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def plan(base, cells, aliases, flop_reach=600.0, home_reach=80.0, end_reach=40.0):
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

    # Flops first: they hold the loop of the counter in place. A cluster
    # with a free flop for every bit, near the flops' mean target, takes
    # them all, so that the counter's loop stays within it; else each bit
    # takes the nearest free flop. The answer registers that the count
    # feeds lie on both sides of the register block, and on the base with
    # a counter site beside START the mean target lay 516 um from it.
    taken = {}
    assignment = []
    spares = base["spares"]
    free_flops = [spare for spare in spares if spare["kind"] == "dff" and not spare["used"]]
    by_cluster = collections.defaultdict(list)
    for spare in free_flops:
        by_cluster[spare["cluster"]].append(spare)
    home = None
    if width:
        middle = (sum(where[f"flop{bit}"][0] for bit in range(width)) / width,
                  sum(where[f"flop{bit}"][1] for bit in range(width)) / width)
    for cluster, members in by_cluster.items():
        if not width or len(members) < width:
            continue
        x = sum(spare["x"] for spare in members) / len(members)
        y = sum(spare["y"] for spare in members) / len(members)
        distance = abs(x - middle[0]) + abs(y - middle[1])
        if distance <= flop_reach and (home is None or distance < home[0]):
            home = (distance, cluster)
    candidates = by_cluster[home[1]] if home else free_flops
    for bit in range(width):
        point = where[f"flop{bit}"]
        best = None
        for spare in candidates:
            if spare["name"] in taken:
                continue
            distance = abs(spare["x"] - point[0]) + abs(spare["y"] - point[1])
            if best is None or distance < best[0]:
                best = (distance, spare)
        if best is None:
            problems.append(f"no free spare flop for {counter['name']}[{bit}]")
            continue
        taken[best[1]["name"]] = f"{counter['name']}[{bit}]"
        assignment.append(("flop", bit, best[1], best[0], point))

    # Gates aim at targets found again with the flops fixed where they went,
    # since a counter site may lie some hundred um from the first targets.
    for entry in assignment:
        fixed[q_ports[entry[1]]] = fixed[next_ports[entry[1]]] = (entry[2]["x"], entry[2]["y"])
    where.update(targets(cells, fixed, {}))

    # Gates from the inputs on, each onto the free spare of its master that
    # lies nearest its target and the spares and pins already wired to it.
    # The second term keeps a chain of gates in as few clusters as it can,
    # since every hop between clusters is a long wire on a small drive.
    placed = {}
    for port, point in fixed.items():
        placed[port] = point
    for entry in assignment:
        placed[q_ports[entry[1]]] = (entry[2]["x"], entry[2]["y"])
        placed[next_ports[entry[1]]] = (entry[2]["x"], entry[2]["y"])
    driver_of = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                driver_of[aliases.get(net, net)] = cell["name"]
    level = {}

    def depth(cell):
        if cell["name"] not in level:
            level[cell["name"]] = 0
            sources = [driver_of.get(aliases.get(net, net)) for pin, net in cell["pins"].items()
                       if pin not in OUTPUT_PINS]
            level[cell["name"]] = 1 + max((depth(by_cell[name]) for name in sources if name), default=0)
        return level[cell["name"]]

    by_cell = {cell["name"]: cell for cell in cells}

    # With a home cluster, the gates of the counter's next state take the
    # spares within home_reach of it while any are free. Left to the cost
    # alone, the gates fed by the link's far ports went to a grid cluster
    # 100 to 200 um off, and their hops back broke the slew limit at ss.
    cone = set()
    if home:
        members = by_cluster[home[1]]
        home_point = (sum(spare["x"] for spare in members) / len(members),
                      sum(spare["y"] for spare in members) / len(members))
        stack = [driver_of.get(aliases.get(port, port)) for port in next_ports]
        while stack:
            name = stack.pop()
            if not name or name in cone:
                continue
            cone.add(name)
            stack.extend(driver_of.get(aliases.get(net, net)) for pin, net in by_cell[name]["pins"].items()
                         if pin not in OUTPUT_PINS)

    def free(spare, cell):
        return (function_of(spare["master"]) == function_of(cell["master"]) and not spare["used"]
                and spare["name"] not in taken)

    # A gate that drives a base register's D input takes a free spare
    # within end_reach of that register while any is left: the old D nets
    # of the answer registers come from drive-0 cells, and on the cost
    # alone two AND-OR gates went 340 to 370 um off, past site spares 3 to
    # 9 um from their registers.
    def sink_point(cell):
        for pin, net in cell["pins"].items():
            net = aliases.get(net, net)
            if pin in OUTPUT_PINS and net in base["sinks"]:
                return fixed[net]
        return None

    for cell in sorted(cells, key=lambda cell: (depth(cell), cell["name"])):
        nets = [aliases.get(net, net) for net in cell["pins"].values()]
        anchors = [placed[net] for net in nets if net in placed]
        target = where[cell["name"]]
        pool = spares
        end = sink_point(cell)
        if end is not None:
            near = [spare for spare in spares if free(spare, cell)
                    and abs(spare["x"] - end[0]) + abs(spare["y"] - end[1]) <= end_reach]
            if near:
                pool = near
                target = end
                anchors = []
        if cell["name"] in cone:
            near = [spare for spare in spares if free(spare, cell)
                    and abs(spare["x"] - home_point[0]) + abs(spare["y"] - home_point[1]) <= home_reach]
            # A gate that drives a counter flop's D input takes a spare of
            # drive 2 or more where one is near: on release 1.2's layout an
            # a21oi_1 of the grid cluster beside the counter site reached
            # the flop 106 um off with a 1.003 ns edge at ss (limit 1.0).
            if any(pin in OUTPUT_PINS and aliases.get(net, net) in next_ports for pin, net in cell["pins"].items()):
                near = [spare for spare in near if drive_of(spare["master"]) >= 2] or near
            pool = near or spares
        best = None
        for spare in pool:
            if not free(spare, cell):
                continue
            cost = abs(spare["x"] - target[0]) + abs(spare["y"] - target[1])
            cost += sum(abs(spare["x"] - point[0]) + abs(spare["y"] - point[1]) for point in anchors)
            if best is None or cost < best[0]:
                best = (cost, spare)
        if best is None:
            problems.append(f"no free spare {cell['master']} for patch cell {cell['name']}")
            continue
        spare = best[1]
        taken[spare["name"]] = cell["name"]
        distance = abs(spare["x"] - target[0]) + abs(spare["y"] - target[1])
        assignment.append(("gate", cell, spare, distance, target))
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                placed[aliases.get(net, net)] = (spare["x"], spare["y"])

    # A used flop's Q keeps its net, which carries the scan chain on to
    # the next flop; the counter's bit is read from that net.
    for entry in assignment:
        if entry[0] == "flop":
            q_net = base["flops"].get(entry[2]["name"], {}).get("q", "-")
            if q_net != "-":
                base["taps"][q_ports[entry[1]]]["net"] = q_net

    # Connections, by pin
    pins = []
    for entry in assignment:
        if entry[0] == "flop":
            _, bit, spare, _, _ = entry
            point = (spare["x"], spare["y"])
            pins.append((spare["name"], "D", resolve(next_ports[bit]), point, "in"))
            pins.append((spare["name"], "Q", resolve(q_ports[bit]), point, "out"))
            flop = base["flops"].get(spare["name"], {"clock": "-", "reset": "-", "q": "-"})
            if flop["clock"] == "-" or re.fullmatch(r"spare_c\d+_(lo|hi)", flop["clock"]):
                pins.append((spare["name"], "CLK", counter["clock"], point, "clock"))
            if flop["reset"] == "-" or re.fullmatch(r"spare_c\d+_(lo|hi)", flop["reset"]):
                pins.append((spare["name"], "RESET_B", counter["reset"], point, "clock"))
        else:
            _, cell, spare, _, _ = entry
            for pin, net in cell["pins"].items():
                net = resolve(net)
                if re.fullmatch(r"\d+'b[01]", net):
                    net = f"spare_c{spare['cluster']:02d}_{'hi' if net.endswith('1') else 'lo'}"
                pins.append((spare["name"], pin, net, (spare["x"], spare["y"]),
                             "out" if pin in OUTPUT_PINS else "in"))
    for port, sink in base["sinks"].items():
        pins.append((sink["inst"], sink["pin"], resolve(port), (sink["x"], sink["y"]), "in"))

    buffers, unbuffered = buffer_long_nets(pins, base, spares, taken, new_net)

    lines = []
    for inst, pin, net, _, _ in pins:
        lines.append(("connect", inst, pin, net))
    for entry in assignment:
        if entry[0] == "flop" and counter["rename"]:
            lines.append(("rename", entry[2]["name"], f"{counter['name']}[{entry[1]}]"))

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

    return lines, assignment, problems, buffers, unbuffered


def reach_of(master):
    """How far, in um, a driver of this master may reach a patch sink."""
    drive = re.search(r"_(\d+)$", master or "")
    if drive is None:
        return REACH[1]
    return REACH.get(int(drive.group(1)), REACH[4])


def buffer_long_nets(pins, base, spares, taken, new_net, near=120.0):
    """Sinks beyond their driver's reach go behind a free spare buffer
    within that reach; nets with no such buffer are returned apart."""
    drivers = {}
    for tap in base["taps"].values():
        if tap.get("inst"):
            drivers[tap["net"]] = ((tap["x"], tap["y"]), tap.get("driver"))
    base_nets = set(drivers)
    masters = {spare["name"]: spare["master"] for spare in spares}
    for inst, pin, net, point, direction in pins:
        if direction == "out":
            drivers[net] = (point, masters.get(inst))
    sinks = collections.defaultdict(list)
    for index, (inst, pin, net, point, direction) in enumerate(pins):
        if direction == "in" and net in drivers:
            sinks[net].append(index)

    buffers = []
    unbuffered = []
    for net, indexes in sorted(sinks.items()):
        origin, master = drivers[net]
        reach = reach_of(master)
        far = [index for index in indexes
               if abs(pins[index][3][0] - origin[0]) + abs(pins[index][3][1] - origin[1]) > reach]
        if not far:
            continue
        # On a base net the buffer takes the near sinks too, so that the base
        # driver carries one buffer input in place of the patch's pins: START
        # kept five drive-2 NOR inputs 100 to 120 um off and broke the slew
        # limit at ss (1.145 ns).
        if net in base_nets:
            far = list(indexes)
        best = None
        for kind in ("bufx", "buf"):
            for spare in spares:
                if spare["kind"] != kind or spare["used"] or spare["name"] in taken:
                    continue
                distance = abs(spare["x"] - origin[0]) + abs(spare["y"] - origin[1])
                if distance <= min(near, reach) and (best is None or distance < best[0]):
                    best = (distance, spare)
            if best is not None:
                break
        if best is None:
            length = max(abs(pins[index][3][0] - origin[0]) + abs(pins[index][3][1] - origin[1]) for index in far)
            unbuffered.append((net, master, len(far), length))
            continue
        spare = best[1]
        taken[spare["name"]] = f"buffer of {net}"
        output = new_net(f"{net}_far")
        point = (spare["x"], spare["y"])
        pins.append((spare["name"], "A", net, point, "in"))
        pins.append((spare["name"], "X", output, point, "out"))
        for index in far:
            inst, pin, _, sink_point, direction = pins[index]
            pins[index] = (inst, pin, output, sink_point, direction)
        length = max(abs(pins[index][3][0] - origin[0]) + abs(pins[index][3][1] - origin[1]) for index in far)
        buffers.append((net, spare["name"], spare["master"], best[0], len(far), length))
    return buffers, unbuffered


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(base, assignment, problems, lines, buffers, unbuffered, out):
    spares = base["spares"]
    free = collections.Counter(spare["master"] for spare in spares if not spare["used"])
    used = collections.Counter(entry[2]["master"] for entry in assignment)
    distances = collections.defaultdict(list)
    for entry in assignment:
        distances[entry[2]["master"]].append(entry[3])
    for _, _, master, distance, _, _ in buffers:
        used[master] += 1
        distances[master].append(distance)
    clusters = collections.Counter(entry[2]["cluster"] for entry in assignment)
    for _, name, _, _, _, _ in buffers:
        clusters[int(re.match(r"spare_c(\d+)_", name).group(1))] += 1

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
          "patch cell is wired to; for a buffer, from the net's driver.\n", file=out)
    print(f"{'patch cell':24s} {'master':34s} {'spare':24s} {'um':>8s}", file=out)
    for entry in assignment:
        label = f"flop {entry[1]}" if entry[0] == "flop" else entry[1]["name"]
        print(f"{label:24s} {entry[2]['master']:34s} {entry[2]['name']:24s} {entry[3]:8.1f}", file=out)
    print("", file=out)

    print(f"Long nets behind spare buffers (sinks beyond the reach of the driver's drive,\n"
          f"a free buffer within 120 um of it): {len(buffers)}\n", file=out)
    print(f"{'net':30s} {'buffer':20s} {'master':26s} {'um':>6s} {'sinks':>5s} {'far um':>7s}", file=out)
    for net, name, master, distance, count, length in buffers:
        print(f"{net:30s} {name:20s} {master:26s} {distance:6.1f} {count:5d} {length:7.1f}", file=out)
    print("", file=out)

    print(f"Nets beyond their driver's reach with no free buffer within it: {len(unbuffered)}\n", file=out)
    print(f"{'net':30s} {'driver':34s} {'sinks':>5s} {'far um':>7s}", file=out)
    for net, master, count, length in unbuffered:
        print(f"{net:30s} {str(master):34s} {count:5d} {length:7.1f}", file=out)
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
        print(f"PASS  {len(assignment) + len(buffers)} spares mapped, {len(lines)} pin changes", file=out)


def main():
    parser = argparse.ArgumentParser(description="Map an ECO patch onto spare cells.")
    parser.add_argument("--base", required=True, help="spares, taps and sinks written by taps.tcl")
    parser.add_argument("--patch", required=True, help="patch netlist on spare masters")
    parser.add_argument("--plan", required=True, help="pin changes for map.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = read_base(args.base)
    cells, aliases = read_patch(args.patch)
    lines, assignment, problems, buffers, unbuffered = plan(base, cells, aliases)
    with open(args.plan, "w") as out:
        for line in lines:
            print("\t".join(line), file=out)
    with open(args.report, "w") as out:
        report(base, assignment, problems, lines, buffers, unbuffered, out)
    print(open(args.report).read().splitlines()[-1] if not problems else "\n".join(problems))
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
