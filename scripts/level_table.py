#!/usr/bin/env python3
# ============================================================================
# level_table.py   two levels' sign-off figures side by side
# ============================================================================
"""Print a table of two layouts of one netlist from their sign-off runs.

Each level is LABEL=SIGNOFF_FOLDER:FLOW_FOLDER. The figures come from the
sign-off's report.json, the own clock check (FLOW/reports/clocks.rpt), the
spare map (FLOW/reports/spare_map.rst) and the final DEF, where the
crossbar nets are those with a pin on a register of u_xbar, measured by
half-perimeter as in the floorplan trials.
"""

import argparse
import json
import pathlib
import re
import sys

from defread import read_def, read_lef_sizes


def fail(message):
    sys.exit(f"FAIL: {message}")


def figure(report, name):
    value = report["figures"].get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        fail(f"report has no figure {name}")
    return float(value)


def own_clock(path):
    if not path.is_file():
        fail(f"{path} is missing")
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:3] == ["func", "ss", "clk"]:
            return [float(value) for value in fields[4:8]]
    fail(f"{path}: no func ss clk row")


def spares(path):
    if not path.is_file():
        fail(f"{path} is missing")
    match = re.search(r"holds (\d+) spare cells in (\d+) clusters, (\d+) um2", path.read_text())
    if not match:
        fail(f"{path}: no cluster count")
    return match.group(2), match.group(1), match.group(3)


def crossbar(def_path, lefs):
    design = read_def(str(def_path), read_lef_sizes(lefs))
    registers = {name for name, component in design.components.items()
                 if name.startswith("u_xbar.") and re.search(r"__s?df", component["master"])}
    lengths = []
    for net, connections in design.nets.items():
        if not any(inst in registers for inst, _ in connections):
            continue
        points = []
        for inst, _ in connections:
            component = design.components.get(inst)
            if component and component["x"] is not None:
                points.append((component["x"] + component["w"] / 2, component["y"] + component["h"] / 2))
        if len(points) > 1:
            xs, ys = zip(*points)
            lengths.append(max(xs) - min(xs) + max(ys) - min(ys))
    if not lengths:
        fail(f"{def_path}: no crossbar nets")
    return len(lengths), max(lengths), sum(lengths) / len(lengths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs=2, metavar="LABEL=SIGNOFF:FLOW")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    columns = []
    for spec in args.levels:
        label, _, folders = spec.partition("=")
        signoff, _, flow = folders.partition(":")
        report_path = pathlib.Path(signoff) / "report.json"
        if not report_path.is_file():
            fail(f"{report_path} is missing")
        report = json.loads(report_path.read_text())
        flow = pathlib.Path(flow)
        columns.append((label, report, own_clock(flow / "reports" / "clocks.rpt"),
                        spares(flow / "reports" / "spare_map.rst"), crossbar(flow / "final.def", args.lef)))

    rows = [("verdict", lambda r, c, s, x: r["verdict"])]
    for mode in ("func", "shift"):
        for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
            rows.append((f"setup slack, {mode}, {corner} (ns)",
                         lambda r, c, s, x, m=mode, k=corner: f"{figure(r, f'setup_slack_{m}_{k}_ns'):+.3f}"))
    for mode in ("func", "shift"):
        for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
            rows.append((f"hold slack, {mode}, {corner} (ns)",
                         lambda r, c, s, x, m=mode, k=corner: f"{figure(r, f'hold_slack_{m}_{k}_ns'):+.3f}"))
    rows += [
        ("die (um)", lambda r, c, s, x: f"{figure(r, 'die_width_um'):.2f} x {figure(r, 'die_height_um'):.2f}"),
        ("die area (um2), aspect", lambda r, c, s, x: f"{figure(r, 'die_area_um2'):,.0f}, {figure(r, 'die_aspect'):.3f}"),
        ("cells placed", lambda r, c, s, x: f"{figure(r, 'placed_cells'):,.0f}"),
        ("standard-cell area (um2)", lambda r, c, s, x: f"{figure(r, 'cell_area_um2'):,.0f}"),
        ("utilization (%)", lambda r, c, s, x: f"{figure(r, 'utilisation_pct'):.1f}"),
        ("wire length (m)", lambda r, c, s, x: f"{figure(r, 'wire_length_um') / 1e6:.3f}"),
        ("wire on met1, met2, met3, met4 (m)", lambda r, c, s, x: ", ".join(
            f"{figure(r, f'wire_length_met{layer}_um') / 1e6:.2f}" for layer in (1, 2, 3, 4))),
        ("vias", lambda r, c, s, x: f"{figure(r, 'vias'):,.0f}"),
        ("crossbar nets, longest and mean (um)", lambda r, c, s, x: f"{x[0]}, {x[1]:.0f}, {x[2]:.1f}"),
        ("clock latency at ss, sign-off (ns)", lambda r, c, s, x: f"{figure(r, 'clock_latency_ns'):.3f}"),
        ("clock skew, sign-off (ns)", lambda r, c, s, x: f"{figure(r, 'clock_skew_ns'):.3f}"),
        ("port skew, sign-off (ns)", lambda r, c, s, x: f"{figure(r, 'port_skew_ns'):.3f}"),
        ("clock-pin slew at tt, sign-off (ps)", lambda r, c, s, x: f"{figure(r, 'clock_slew_ps'):.1f}"),
        ("own check at ss: insertion, skew, spread, tree slew (ns)",
         lambda r, c, s, x: f"{c[0]:.3f}, {c[1]:.3f}, {c[2]:.3f}, {c[3]:.3f}"),
        ("power: clock, sequential, combinational (mW)", lambda r, c, s, x: ", ".join(
            f"{figure(r, name):.2f}" for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"))),
        ("power: logic, macros, total (mW)", lambda r, c, s, x: ", ".join(
            f"{figure(r, name):.2f}" for name in ("logic_power_mw", "macro_power_mw", "power_mw"))),
        ("IR drop (%)", lambda r, c, s, x: f"{figure(r, 'ir_drop_pct'):.2f}"),
        ("spares: clusters, cells, um2", lambda r, c, s, x: f"{s[0]}, {s[1]}, {s[2]}"),
    ]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - figure")
    for label, *_ in columns:
        print(f"     - {label}")
    for name, value in rows:
        print(f"   * - {name}")
        for _, report, clock, spare, cross in columns:
            print(f"     - {value(report, clock, spare, cross)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
