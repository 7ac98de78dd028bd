#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py   floorplan and scan targets on a placed DEF
# ============================================================================

import argparse
import collections
import os
import pathlib
import re
import sys

import defread

SIDES = {
    "bottom": ["clk", "rst_n", "samp_*"],
    "top":    ["cmp_*"],
    "left":   ["ring_clk", "ring_rst_n", "ring_in_*", "scan_in*", "scan_en", "test_mode"],
    "right":  ["ring_clk_out", "ring_out_*", "scan_out*"],
}
CENTRED = ("clk", "rst_n", "samp_*", "cmp_*")
CENTRE_HALF_WIDTH = 400.0
MAX_PLACED_UTILIZATION = 0.60
SCAN_EN_MAX_FANOUT = 64


def read_settings(folders):
    """Settings of the strip's folder, then of the level's own, which override."""
    values = {}
    for path in [p for folder in folders for p in sorted(pathlib.Path(folder).glob("*.tcl"))]:
        text = path.read_text()
        for match in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)", text, re.S | re.M):
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


class Checks:
    def __init__(self):
        self.failed = []
        self.lines = []

    def expect(self, ok, item, detail):
        self.lines.append(f"{'pass' if ok else 'FAIL'}  {item:<28} {detail}")
        if not ok:
            self.failed.append(item)


def clock_domain(design, drivers, net, depth=0):
    """Input port at the root of a clock net, through clock gates and buffers."""
    if depth > 32:
        return None
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN":
            return pin
    driver = drivers.get(net)
    if driver is None:
        return None
    component = design.components[driver]
    for pin in ("CLK", "A"):
        source = design.pin_net.get((driver, pin))
        if source:
            return clock_domain(design, drivers, source, depth + 1)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="the strip's folder, then the level's own")
    parser.add_argument("--lef", nargs="+", default=[os.environ.get("CELL_LEF", ""), os.environ.get("SRAM_LEF", "")])
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    for path in args.lef + [args.def_file]:
        if not path or not pathlib.Path(path).is_file():
            print(f"FAIL: input {path!r} is missing")
            sys.exit(1)
    settings = read_settings(args.settings)
    sizes = defread.read_lef_sizes(args.lef)
    design = defread.read_def(args.def_file, sizes, with_wires=True)
    checks = Checks()

    # Connectivity tables
    design.pin_net = {}
    drivers = {}
    outputs = {"Q", "X", "Y", "GCLK", "Q_N", "HI", "LO"}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            design.pin_net[(inst, pin)] = net
            if inst != "PIN" and pin in outputs:
                drivers[net] = inst

    # ------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------

    die_x0, die_y0, die_x1, die_y1 = design.die
    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    aspect_min, aspect_max = float(settings["fp_aspect_min"]), float(settings["fp_aspect_max"])
    checks.expect(aspect_min <= aspect <= aspect_max, "die aspect", f"{aspect:.4f} ({aspect_min} to {aspect_max})")
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    sram = settings["sram_master"]
    macros = {name: c for name, c in design.components.items() if c["master"] == sram}
    filler = re.compile(r"__(fill|decap)_")
    cells = sum(c["w"] * c["h"] for c in design.components.values()
                if c["master"] != sram and not filler.search(c["master"]))
    macro_area = sum(c["w"] * c["h"] for c in macros.values())
    utilization = (cells + macro_area) / core_area
    target = float(settings["fp_utilization"])
    checks.expect(target - 0.01 <= utilization <= MAX_PLACED_UTILIZATION, "utilization",
                  f"{100 * utilization:.2f}% placed (start {100 * target:.0f}%, at most {100 * MAX_PLACED_UTILIZATION:.0f}%)")
    unplaced = [name for name, c in design.components.items() if c["status"] == "UNPLACED"]
    checks.expect(not unplaced, "every instance placed", f"{len(unplaced)} unplaced")

    # ------------------------------------------------------------------------
    # Macros: rows, orientation, columns, channels and bands
    # ------------------------------------------------------------------------

    name_re = re.compile(settings["fp_macro_name_re"])
    placed = {}
    for name, c in macros.items():
        match = name_re.search(name)
        if match:
            placed[(int(match.group(1)), int(match.group(2)))] = c
    checks.expect(len(macros) == 8 and len(placed) == 8, "eight macros by bank", f"{len(macros)} found, {len(placed)} named")
    if len(placed) == 8:
        orient_ok = all(placed[(b, 0)]["orient"] == "N" and placed[(b, 1)]["orient"] == "FS" for b in range(4))
        checks.expect(orient_ok, "orientation R0 north, MX south",
                      " ".join(f"{b}:{placed[(b, 0)]['orient']}/{placed[(b, 1)]['orient']}" for b in range(4)))
        columns_ok = all(abs(placed[(b, 0)]["x"] - placed[(b, 1)]["x"]) < 0.01 for b in range(4))
        checks.expect(columns_ok, "real over imaginary", "same x for both macros of each bank")
        rows_ok = all(placed[(b, 0)]["y"] > placed[(b, 1)]["y"] for b in range(4))
        checks.expect(rows_ok, "real row north", "macro 0 above macro 1 in every bank")
        width = placed[(0, 0)]["w"]
        height = placed[(0, 0)]["h"]
        xs = [placed[(b, 0)]["x"] for b in range(4)]
        centre_x = (core[0] + core[2]) / 2
        order_ok = xs == sorted(xs) and xs[1] + width <= centre_x <= xs[2]
        checks.expect(order_ok, "banks 0,1 west, 2,3 east", " ".join(f"{x:.1f}" for x in xs))
        flush = abs(xs[0] - core[0]) < 0.01 and abs(xs[3] + width - core[2]) < 0.01
        checks.expect(flush, "end banks flush with core", f"west gap {xs[0] - core[0]:.2f}, east gap {core[2] - xs[3] - width:.2f}")
        gaps = [xs[1] - xs[0] - width, xs[3] - xs[2] - width]
        centre = xs[2] - xs[1] - width
        min_channel = float(settings["fp_min_channel"])
        checks.expect(min(gaps) >= min_channel, "channels between macros", f"{min(gaps):.1f} um (at least {min_channel:.0f})")
        checks.expect(centre >= float(settings["fp_centre_width"]), "centre region", f"{centre:.1f} um wide")
        channel = min(placed[(b, 0)]["y"] for b in range(4)) - max(placed[(b, 1)]["y"] + height for b in range(4))
        checks.expect(channel >= min_channel, "centre channel", f"{channel:.1f} um between the rows")
        bands = (core[3] - max(placed[(b, 0)]["y"] + height for b in range(4)),
                 min(placed[(b, 1)]["y"] for b in range(4)) - core[1])
        band = float(settings["fp_band"])
        checks.expect(min(bands) >= band - float(settings["fp_track_grid"]), "bands to core edge",
                      f"north {bands[0]:.1f}, south {bands[1]:.1f} um (about {band:.0f})")

        # Keep-outs: no standard cell within the halo of a macro
        halo = float(settings["fp_macro_halo"]) - 0.01
        intruders = 0
        for name, c in design.components.items():
            if c["master"] == sram or c["x"] is None:
                continue
            for m in macros.values():
                if (c["x"] < m["x"] + m["w"] + halo and c["x"] + c["w"] > m["x"] - halo and
                        c["y"] < m["y"] + m["h"] + halo and c["y"] + c["h"] > m["y"] - halo):
                    intruders += 1
                    break
        checks.expect(intruders == 0, "macro keep-outs", f"{intruders} cells inside a halo of {halo + 0.01:.1f} um")

    # ------------------------------------------------------------------------
    # Pin sides
    # ------------------------------------------------------------------------

    wrong = []
    for name, pin in design.pins.items():
        if pin["x"] is None or pin["net"] in ("VDD", "VSS"):
            continue
        side = None
        for edge, patterns in SIDES.items():
            if matches(name, patterns):
                side = edge
        position = {"bottom": abs(pin["y"] - die_y0) < 3.0, "top": abs(pin["y"] - die_y1) < 3.0,
                    "left": abs(pin["x"] - die_x0) < 3.0, "right": abs(pin["x"] - die_x1) < 3.0}
        if side is None or not position[side]:
            wrong.append(name)
        elif matches(name, CENTRED) and abs(pin["x"] - (die_x0 + die_x1) / 2) > CENTRE_HALF_WIDTH:
            wrong.append(name)
    checks.expect(not wrong, "pin sides", f"{len(wrong)} misplaced {wrong[:4]}")

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------

    loads = collections.defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                loads[net].append((inst, pin))
    # Each scan input is traced back through the buffers and inverters that
    # repair put in to the flop, latch or port that feeds it. A scan_out
    # port is also traced through its scan_en gate.
    passing = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|inv|clkinv|bufinv)_")

    def source_of(net):
        inversions = 0
        for _ in range(64):
            for inst, pin in design.nets.get(net, []):
                if inst == "PIN" and design.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin), inversions
            driver = drivers.get(net)
            if driver is None:
                return None, inversions
            master = design.components[driver]["master"]
            if driver.startswith("scan_out_gate_"):
                net = design.pin_net.get((driver, "A"))
                continue
            if not passing.search(master):
                return (driver, "Q"), inversions
            if "inv" in master:
                inversions += 1
            net = design.pin_net.get((driver, "A"))
        return None, inversions

    stages = [name for name, c in design.components.items()
              if "__sdf" in c["master"] or name.startswith("scan_lockup_")]
    successor = {}
    inverted = collections.Counter()
    for inst in stages:
        pin = "SCD" if "__sdf" in design.components[inst]["master"] else "D"
        source, inversions = source_of(design.pin_net.get((inst, pin)))
        if source is not None:
            successor[source] = inst
            inverted[inst] = inversions

    chains = []
    bad_ends = []
    for chain in range(8):
        members = []
        node = ("PIN", f"scan_in[{chain}]")
        while node in successor and len(members) <= len(stages):
            inst = successor[node]
            members.append(inst)
            node = (inst, "Q")
        end_source, _ = source_of(design.pins.get(f"scan_out[{chain}]", {}).get("net"))
        if not members or end_source != (members[-1], "Q"):
            bad_ends.append(chain)
        chains.append(members)
    flops = [[m for m in members if "sdf" in design.components[m]["master"]] for members in chains]
    lengths = [len(members) for members in flops]
    checks.expect(all(lengths) and not bad_ends, "eight chains scan_in to scan_out",
                  f"lengths {lengths}, chains not reaching scan_out {bad_ends}")
    core_lengths = lengths[:7]
    balanced = core_lengths and max(core_lengths) - min(core_lengths) <= 1
    checks.expect(balanced, "chains 0 to 6 balanced", f"{min(core_lengths)} to {max(core_lengths)} flops")

    domain = {}
    for members in flops:
        for inst in members:
            domain[inst] = clock_domain(design, drivers, design.pin_net.get((inst, "CLK")))
    core_ok = all(domain[i] == "clk" for members in flops[:7] for i in members)
    ring_ok = all(domain[i] == "ring_clk" for i in flops[7])
    checks.expect(core_ok and ring_ok, "chain clocks", "chains 0 to 6 on clk, chain 7 on ring_clk")
    first_stage = []
    for members in flops:
        if not members:
            continue
        last = members[-1]
        source, _ = source_of(design.pin_net.get((last, "D")))
        if source and source[0] != "PIN" and "__sdf" in design.components[source[0]]["master"]:
            if clock_domain(design, drivers, design.pin_net.get((source[0], "CLK"))) != domain[last]:
                first_stage.append(last)
    checks.expect(not first_stage, "chain ends off synchronizers", f"{first_stage[:3]}")
    every = sum(1 for c in design.components.values() if "__sdf" in c["master"])
    checks.expect(sum(lengths) == every, "every scan flop in a chain", f"{sum(lengths)} of {every}")
    scan_en = design.pins.get("scan_en", {}).get("net")
    fanout = len(loads.get(scan_en, []))
    checks.expect(fanout <= SCAN_EN_MAX_FANOUT, "scan_en buffer tree", f"{fanout} loads on the port's net")

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------

    checks.expect(settings.get("signal_layers") == "met1-met4", "signal layers setting", settings.get("signal_layers"))
    clock_top = settings.get("clock_layers", "").split("-")[-1]
    checks.expect(clock_top in ("met1", "met2", "met3", "met4"), "clock layers setting", settings.get("clock_layers"))
    above = [net for net, layers in design.wire_layers.items() if "met5" in layers]
    checks.expect(not above, "no signal wire on met5", f"{len(above)} nets")

    report = "\n".join(checks.lines) + "\n"
    if args.out:
        pathlib.Path(args.out).write_text(report)
    print(report, end="")
    if checks.failed:
        print(f"FAIL: {', '.join(checks.failed)}")
        sys.exit(1)
    print("PASS: floorplan and scan targets")


if __name__ == "__main__":
    main()
