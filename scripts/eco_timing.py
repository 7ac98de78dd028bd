#!/usr/bin/env python3
# ============================================================================
# eco_timing.py   ECO against base: new paths, clock latency and wiring
# ============================================================================

import argparse
import collections
import pathlib
import re
import statistics
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
GROUPS = (
    ("to_counter", "to the counter flops"),
    ("from_counter", "from the counter flops"),
    ("to_answer", "to the answer registers"),
    ("other", "to other new endpoints"),
    ("patch", "through the patch"),
)
SIDES = (("max", "setup"), ("min", "hold"))


def fail(message):
    sys.exit(f"eco_timing: {message}")


def table(intro, header, rows):
    if not rows:
        return f"{intro}\n\n(none)\n"
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [intro, "", rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def read_rows(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no {path}")
    rows = [line.split("\t") for line in path.read_text().splitlines() if line]
    if not rows or rows[0][0] != "layout":
        fail(f"{path} is not a report of flow/reports")
    return rows


def slack(value):
    return "-" if value == "-" else f"{float(value):+.3f}"


# ----------------------------------------------------------------------------
# New paths and worst paths
# ----------------------------------------------------------------------------

class Session:
    def __init__(self, folder, mode, corner):
        self.paths = {}
        self.worst = collections.defaultdict(list)
        self.ends = collections.defaultdict(dict)
        self.registers = []
        for row in read_rows(pathlib.Path(folder) / f"paths_{mode}_{corner}.tsv"):
            kind = row[0]
            if kind == "path":
                group, side, value, role, start, end, wire = row[1:8]
                self.paths[group, side] = {"slack": value, "role": role, "start": start, "end": end,
                                           "wire": wire, "nets": row[8] if len(row) > 8 else ""}
            elif kind == "worst":
                side, value, role, start, end, clock = row[1:7]
                self.worst[side].append({"slack": value, "role": role, "start": start, "end": end, "clock": clock})
            elif kind == "endpoint":
                end_kind, side, value, role, start, end = row[1:7]
                known = self.ends[side].get(end)
                if known is None or float(value) < float(known["slack"]):
                    self.ends[side][end] = {"kind": end_kind, "slack": value, "start": start}
            elif kind == "register":
                self.registers.append(row[1:])


def longest_net(nets):
    lengths = [item.rpartition(":") for item in nets.split(",") if item]
    if not lengths:
        return "-"
    name, _, length = max(lengths, key=lambda item: float(item[2]))
    return f"{name} {length}"


def load_sessions(folder):
    return {(mode, corner): Session(folder, mode, corner) for mode in MODES for corner in CORNERS}


def paths_report(eco_folder, base_folder):
    eco = load_sessions(eco_folder)
    base = load_sessions(base_folder)
    out = ["ECO timing: new paths and worst paths", "=" * 37, ""]

    rows = []
    for group, title in GROUPS:
        for mode in MODES:
            for corner in CORNERS:
                session = eco[mode, corner]
                setup = session.paths.get((group, "max"), {"slack": "-", "wire": "-"})
                hold = session.paths.get((group, "min"), {"slack": "-", "wire": "-"})
                base_setup = base[mode, corner].paths.get((group, "max"), {"slack": "-"})
                base_hold = base[mode, corner].paths.get((group, "min"), {"slack": "-"})
                rows.append([title, mode, corner, slack(setup["slack"]), setup["wire"], slack(hold["slack"]),
                             hold["wire"], slack(base_setup["slack"]), slack(base_hold["slack"])])
    out.append(table("Worst slack of each group of the patch's paths on the ECO layout, in ns, with the routed "
                     "length of the worst path's nets in um. The base columns give the same group on the base "
                     "layout, where its pins have a timed path.",
                     ["group", "mode", "corner", "setup", "wire um", "hold", "wire um", "base setup", "base hold"],
                     rows))

    rows = []
    for group, title in GROUPS:
        for mode in MODES:
            for corner in CORNERS:
                for side, check in SIDES:
                    path = eco[mode, corner].paths.get((group, side))
                    if path and path["slack"] != "-":
                        rows.append([title, mode, corner, path["role"], slack(path["slack"]), path["start"],
                                     path["end"], path["wire"], longest_net(path["nets"])])
    out.append(table("Worst path of each group on the ECO layout, with the routed length of its nets and the "
                     "longest of them.",
                     ["group", "mode", "corner", "check", "slack", "startpoint", "endpoint", "wire um",
                      "longest net um"], rows))

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for side, check in SIDES:
                ends = eco[mode, corner].ends[side]
                for kind in ("counter", "answer", "other"):
                    values = [float(end["slack"]) for end in ends.values() if end["kind"] == kind]
                    if values:
                        rows.append([mode, corner, check, kind, len(values), f"{min(values):+.3f}"])
    out.append(table("Endpoints behind the patch on the ECO layout, with the worst slack of each kind in ns.",
                     ["mode", "corner", "check", "endpoints", "count", "worst"], rows))

    others = collections.defaultdict(set)
    for (mode, corner), session in eco.items():
        for side in ("max", "min"):
            for end, found in session.ends[side].items():
                if found["kind"] == "other":
                    others[end].add(found["start"])
    rows = [[end, ", ".join(sorted(starts))] for end, starts in sorted(others.items())]
    out.append(table("Other endpoints that a path through the patch reaches, in either mode.",
                     ["endpoint", "startpoints"], rows))

    registers = eco["func", "ss"].registers
    rows = [[kind, name, driver, driver_um, d_um, load_um, q_um]
            for kind, name, driver, driver_um, d_um, load_um, q_um in registers]
    for kind in ("counter", "answer"):
        chosen = [row for row in registers if row[0] == kind]
        if chosen:
            rows.append([kind, "mean", "", f"{statistics.mean(float(r[3]) for r in chosen):.1f}",
                         f"{statistics.mean(float(r[4]) for r in chosen):.1f}",
                         f"{statistics.mean(float(r[5]) for r in chosen):.1f}",
                         f"{statistics.mean(float(r[6]) for r in chosen):.1f}"])
    out.append(table("Placement of the patched registers on the ECO layout: the Manhattan distance from the D "
                     "input's driver and to the farthest load of Q, pin to pin, and the routed length of the D "
                     "and Q nets, in um.",
                     ["kind", "register", "D driver", "driver um", "D net um", "far load um", "Q net um"], rows))

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for side, check in SIDES:
                new = eco[mode, corner].worst[side]
                old = base[mode, corner].worst[side]
                if not new or not old:
                    fail(f"no worst {check} path in {mode} mode at {corner}")
                rows.append([mode, corner, check, slack(new[0]["slack"]), new[0]["role"], new[0]["start"],
                             new[0]["end"], slack(old[0]["slack"]), old[0]["start"], old[0]["end"]])
    out.append(table("Worst setup and hold path of the design on the ECO layout beside the base layout's, "
                     "slack in ns.",
                     ["mode", "corner", "side", "ECO", "check", "ECO startpoint", "ECO endpoint", "base",
                      "base startpoint", "base endpoint"], rows))

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for side, check in SIDES:
                new = eco[mode, corner].worst[side]
                old = base[mode, corner].worst[side]
                for rank in range(max(len(new), len(old))):
                    a = new[rank] if rank < len(new) else {"slack": "-", "role": "", "end": ""}
                    b = old[rank] if rank < len(old) else {"slack": "-", "role": "", "end": ""}
                    rows.append([mode, corner, check, rank + 1, slack(a["slack"]), a["role"], a["end"],
                                 slack(b["slack"]), b["end"]])
    out.append(table("Worst endpoints of each corner and mode, ECO against base, slack in ns.",
                     ["mode", "corner", "side", "rank", "ECO", "check", "ECO endpoint", "base", "base endpoint"],
                     rows))
    return "\n".join(out)


# ----------------------------------------------------------------------------
# Clock sinks and clock wiring
# ----------------------------------------------------------------------------

def read_clock(path):
    sinks = {}
    nets = {}
    for row in read_rows(path):
        if row[0] == "sink":
            pin, clocks, late, early, net = row[1:6]
            sinks[pin] = (clocks, None if late == "-" else float(late), None if early == "-" else float(early),
                          net.replace("\\", ""))
        elif row[0] == "clock_net":
            nets[row[1].replace("\\", "")] = row[2]
    if not sinks or not nets:
        fail(f"{path} holds no sinks or no clock nets")
    return sinks, nets


def def_nets(path, wanted):
    """Connections and routing of the wanted nets, and a digest of every net."""
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no {path}")
    found = {}
    digests = {}
    inside = False
    statement = []
    with path.open() as text:
        for line in text:
            if not inside:
                inside = re.match(r"^NETS\s+\d+\s*;", line) is not None
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            entry = " ".join(statement)
            statement = []
            name = entry.split(None, 2)[1].replace("\\", "")
            pins, shapes = parse_net(entry)
            digests[name] = (hash(pins), hash(frozenset(shapes.items())))
            if name in wanted:
                found[name] = pins, shapes
    if not inside:
        fail(f"{path} has no NETS section")
    return found, digests


def spef_caps(path, wanted):
    """Total extracted capacitance of the wanted nets, in fF."""
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no {path}")
    names = {}
    caps = {}
    with path.open() as text:
        for line in text:
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key).replace("\\", "")
                if name in wanted:
                    caps[name] = float(total) * 1000.0
            elif line.startswith("*") and not caps:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    if not caps:
        fail(f"{path} holds none of the clock nets")
    return caps


def parse_net(entry):
    body = entry.strip().rstrip(";")
    head, _, routing = body.partition("+ ROUTED")
    if not routing:
        head, _, routing = body.partition("+ FIXED")
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))

    # Each ROUTED or NEW statement stands alone; a * repeats the previous
    # coordinate of that statement.
    shapes = collections.Counter()
    routing = re.split(r"\+\s+(?!(?:ROUTED|FIXED|COVER|NOSHIELD)\b)[A-Z]+", routing)[0]
    for part in re.split(r"\bNEW\b", routing):
        tokens = part.split()
        if not tokens:
            continue
        expanded = []
        last = [None, None, None]
        index = 0
        while index < len(tokens):
            if tokens[index] == "RECT":
                close = tokens.index(")", index)
                expanded.append("RECT " + " ".join(tokens[index + 2:close]))
                index = close + 1
            elif tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                point = [last[i] if value == "*" else value for i, value in enumerate(values)]
                last = point + last[len(point):]
                expanded.append("(" + " ".join(point) + ")")
                index = close + 1
            else:
                expanded.append(tokens[index])
                index += 1
        shapes[tuple(expanded)] += 1
    return pins, shapes


def wire_length(shapes):
    length = 0
    for shape, count in shapes.items():
        points = [tuple(int(v) for v in token[1:-1].split()[:2]) for token in shape if token.startswith("(")]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length += count * (abs(x1 - x0) + abs(y1 - y0))
    return length / 1000.0


def clocks_report(args):
    eco_sinks, eco_nets = read_clock(args.eco_clock)
    base_sinks, base_nets = read_clock(args.base_clock)
    out = ["ECO timing: clock sinks and clock wiring", "=" * 40, ""]

    # Latency of each sink, late rising edge
    common = sorted(set(eco_sinks) & set(base_sinks))
    only_eco = sorted(set(eco_sinks) - set(base_sinks))
    only_base = sorted(set(base_sinks) - set(eco_sinks))
    changed_clock = [pin for pin in common if eco_sinks[pin][0] != base_sinks[pin][0]]
    timed = [pin for pin in common if eco_sinks[pin][1] is not None and base_sinks[pin][1] is not None]
    deltas = {pin: eco_sinks[pin][1] - base_sinks[pin][1] for pin in timed}
    far = sorted((pin for pin in timed if abs(deltas[pin]) > 0.001), key=lambda pin: -abs(deltas[pin]))
    largest = max((abs(value) for value in deltas.values()), default=0.0)
    mean = statistics.mean(abs(value) for value in deltas.values()) if deltas else 0.0

    rows = [
        ["sinks on the ECO layout", len(eco_sinks)],
        ["sinks on the base layout", len(base_sinks)],
        ["sinks on both, clocked on both", len(timed)],
        ["sinks on the ECO layout only", len(only_eco)],
        ["sinks on the base layout only", len(only_base)],
        ["sinks whose clock changed", len(changed_clock)],
        ["largest latency difference, ps", f"{largest * 1000:.2f}"],
        ["mean absolute latency difference, ps", f"{mean * 1000:.3f}"],
        ["sinks that differ by more than 1 ps", len(far)],
    ]
    out.append(table("Clock latency (late arrival of the rising edge, propagated, extracted wires) at every "
                     "register, latch and SRAM clock pin, ECO against base.", ["figure", "value"], rows))

    rows = []
    for clock in sorted({sink[0] for sink in eco_sinks.values()} | {sink[0] for sink in base_sinks.values()}):
        figures = []
        for sinks in (base_sinks, eco_sinks):
            late = [sink[1] for sink in sinks.values() if sink[0] == clock and sink[1] is not None]
            early = [sink[2] for sink in sinks.values() if sink[0] == clock and sink[2] is not None]
            figures += [len(late), f"{max(late):.3f}" if late else "-",
                        f"{max(late) - min(early):.3f}" if late else "-"]
        rows.append([clock] + figures)
    out.append(table("Latency of each clock's sinks in ns: the latest late arrival, and its distance from the "
                     "earliest early arrival.",
                     ["clock", "base sinks", "base latest", "base spread", "ECO sinks", "ECO latest", "ECO spread"],
                     rows))

    clock_nets = set(eco_nets) | set(base_nets)
    eco_caps = spef_caps(args.eco_spef, clock_nets)
    base_caps = spef_caps(args.base_spef, clock_nets)
    cap_change = {name: eco_caps[name] - base_caps[name] for name in clock_nets
                  if name in eco_caps and name in base_caps}

    rows = [[pin, eco_sinks[pin][0], f"{base_sinks[pin][1]:.4f}", f"{eco_sinks[pin][1]:.4f}",
             f"{deltas[pin] * 1000:+.2f}", eco_sinks[pin][3],
             f"{cap_change[eco_sinks[pin][3]]:+.2f}" if eco_sinks[pin][3] in cap_change else "-"] for pin in far]
    out.append(table("Sinks whose latency differs by more than 1 ps, with the clock net on the pin and the change "
                     "of that net's extracted capacitance.",
                     ["sink", "clock", "base ns", "ECO ns", "difference ps", "clock net", "net fF"], rows))
    rows = [[pin, "ECO", eco_sinks[pin][0]] for pin in only_eco] + \
           [[pin, "base", base_sinks[pin][0]] for pin in only_base] + \
           [[pin, "both", f"{base_sinks[pin][0]} to {eco_sinks[pin][0]}"] for pin in changed_clock]
    out.append(table("Sinks on one layout only, and sinks whose clock changed.", ["sink", "layout", "clock"], rows))

    # Routed wiring of every net, and of the clock nets. A net whose pins
    # changed is the ECO's own change; one whose pins stayed and whose wiring
    # changed was rerouted.
    eco_wires, eco_digests = def_nets(args.eco_def, clock_nets)
    base_wires, base_digests = def_nets(args.base_def, clock_nets)
    new_nets = set(eco_digests) - set(base_digests)
    gone_nets = set(base_digests) - set(eco_digests)
    both = set(eco_digests) & set(base_digests)
    connected = {name for name in both if eco_digests[name][0] != base_digests[name][0]}
    rerouted = {name for name in both - connected if eco_digests[name][1] != base_digests[name][1]}
    summary = [
        ["nets on the ECO layout", len(eco_digests)],
        ["nets whose wiring or connections changed", len(new_nets | gone_nets | connected | rerouted)],
        ["of them, nets new on the ECO layout", len(new_nets)],
        ["of them, nets gone from the ECO layout", len(gone_nets)],
        ["of them, nets whose pins changed", len(connected)],
        ["of them, nets rerouted with their pins unchanged", len(rerouted)],
    ]
    out.append(table("Routed wiring of every net in the DEF's NETS section, ECO against base. Wiring is compared "
                     "as the set of routed segments and vias, so that the order they are written in does not "
                     "count.", ["figure", "value"], summary))

    missing = sorted(name for name in clock_nets if name not in eco_wires or name not in base_wires)
    rows = []
    faults = []
    for name in sorted(clock_nets):
        if name in missing:
            continue
        eco_pins, eco_shapes = eco_wires[name]
        base_pins, base_shapes = base_wires[name]
        if eco_pins == base_pins and eco_shapes == base_shapes:
            continue
        if eco_pins == base_pins:
            faults.append(name)
        rows.append([name, "yes" if eco_pins != base_pins else "no", sum((base_shapes - eco_shapes).values()),
                     sum((eco_shapes - base_shapes).values()), f"{wire_length(base_shapes):.1f}",
                     f"{wire_length(eco_shapes):.1f}", "pins changed" if eco_pins != base_pins else "rerouted"])
    unrouted = sorted(name for name in clock_nets if name in eco_wires and not eco_wires[name][1]
                      and len(eco_wires[name][0]) > 1)
    changed_caps = [name for name, value in cap_change.items() if abs(value) > 0.1]

    summary = [
        ["clock nets (timer, ECO layout)", len(eco_nets)],
        ["clock nets (timer, base layout)", len(base_nets)],
        ["clock nets on one layout only", len(missing)],
        ["clock nets whose wiring or connections changed", len(rows)],
        ["of them, nets whose pins changed", len(rows) - len(faults)],
        ["of them, nets rerouted with their pins unchanged", len(faults)],
        ["clock nets with pins but no routing on the ECO layout", len(unrouted)],
        ["clock nets whose extracted capacitance changed by over 0.1 fF", len(changed_caps)],
        ["largest change of a clock net's capacitance, fF",
         f"{max((abs(value) for value in cap_change.values()), default=0.0):.2f}"],
    ]
    out.append(table("Routed wiring of the clock nets, compared as above. A net whose driver the timer places "
                     "in a clock network on either layout is a clock net.", ["figure", "value"], summary))
    out.append(table("Clock nets whose wiring or connections changed.",
                     ["net", "pins changed", "shapes gone", "shapes new", "base um", "ECO um", "change"], rows))
    out.append(table("Clock nets on one layout only.", ["net"], [[name] for name in missing]))
    rows = [[name, f"{base_caps[name]:.2f}", f"{eco_caps[name]:.2f}", f"{cap_change[name]:+.2f}"]
            for name in sorted(changed_caps, key=lambda name: -abs(cap_change[name]))]
    out.append(table("Clock nets whose extracted capacitance changed by more than 0.1 fF, in fF. With the "
                     "wiring of a clock net unchanged, such a change comes from the coupling to signal wires "
                     "that the ECO added or rerouted beside it.",
                     ["net", "base", "ECO", "change"], rows))

    verdict = "PASS" if not faults and not missing and not unrouted else "FAIL"
    out.append(f"Clock wiring: {verdict}, {len(faults)} clock nets rerouted with their pins unchanged, "
               f"{len(missing)} on one layout only, {len(unrouted)} unrouted.\n")
    return "\n".join(out), verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths", help="new paths and worst paths from flow/reports/paths.tcl")
    paths.add_argument("--eco", required=True, help="folder of the ECO layout's path reports")
    paths.add_argument("--base", required=True, help="folder of the base layout's path reports")
    paths.add_argument("--out", required=True)
    clocks = commands.add_parser("clocks", help="clock sinks and wiring from flow/reports/clock_sinks.tcl")
    clocks.add_argument("--eco-clock", required=True, help="clock report of the ECO layout")
    clocks.add_argument("--base-clock", required=True, help="clock report of the base layout")
    clocks.add_argument("--eco-def", required=True)
    clocks.add_argument("--base-def", required=True)
    clocks.add_argument("--eco-spef", required=True, help="slow corner's parasitics of the ECO layout")
    clocks.add_argument("--base-spef", required=True, help="slow corner's parasitics of the base layout")
    clocks.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "paths":
        pathlib.Path(args.out).write_text(paths_report(args.eco, args.base))
        print(f"eco_timing: wrote {args.out}")
        return 0
    text, passed = clocks_report(args)
    pathlib.Path(args.out).write_text(text)
    print(f"eco_timing: wrote {args.out}")
    print(text.rstrip().splitlines()[-1])
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
