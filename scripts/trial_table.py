#!/usr/bin/env python3
# ============================================================================
# trial_table.py   figures of floorplan trials side by side
# ============================================================================
"""Print the figures of trial layouts (make trial-route) as a table.

Each trial is LABEL=FOLDER, a build folder holding reports/trial.txt,
reports/trial_latency.rpt and logs/trial_route.log.
"""

import argparse
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_trial(folder):
    folder = pathlib.Path(folder)
    paths = {name: folder / name for name in
             ("reports/trial.txt", "reports/trial_latency.rpt", "logs/trial_route.log")}
    for path in paths.values():
        if not path.is_file():
            fail(f"{path} is missing")
    figures = {}
    for line in paths["reports/trial.txt"].read_text().splitlines():
        key, value = line.split()
        figures[key] = float(value)
    # The rising edge's min and max lines; the latest arrival is the larger.
    rise = paths["reports/trial_latency.rpt"].read_text().split("fall -> fall")[0]
    latency = re.findall(r"^\s+([\d.]+)\s+network latency (\S+)$", rise, re.M)
    if len(latency) != 2:
        fail(f"{paths['reports/trial_latency.rpt']}: no earliest and latest network latency")
    figures["latency"] = max((float(value), pin) for value, pin in latency)
    overflow = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)$",
                          paths["logs/trial_route.log"].read_text(), re.M)
    if not overflow:
        fail(f"{paths['logs/trial_route.log']}: no congestion line after global route")
    figures["overflow"] = overflow[-1]
    required = ["setup_before_repair_ns", "setup_tns_before_repair_ns", "setup_ns", "hold_ns", "hpwl_m",
                "crossbar_nets", "crossbar_longest_um", "crossbar_mean_um"]
    missing = [key for key in required if key not in figures]
    if missing:
        fail(f"{folder}: no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trials", nargs="+", metavar="LABEL=FOLDER")
    args = parser.parse_args()
    trials = []
    for spec in args.trials:
        label, _, folder = spec.partition("=")
        trials.append((label, read_trial(folder)))

    rows = [
        ("setup at ss, global route, before repair (ns)", lambda f: f"{f['setup_before_repair_ns']:+.3f}"),
        ("its total negative slack (ns)", lambda f: f"{f['setup_tns_before_repair_ns']:.3f}"),
        ("setup at ss after the route stage's repair (ns)", lambda f: f"{f['setup_ns']:+.3f}"),
        ("hold at ff after repair (ns)", lambda f: f"{f['hold_ns']:+.3f}"),
        ("gcell edges over the adjusted capacity (tracks)",
         lambda f: f"{f['overflow'][0]} ({f['overflow'][1]}), {f['overflow'][2].rstrip('.')}"),
        ("signal wire, half-perimeter (m)", lambda f: f"{f['hpwl_m']:.3f}"),
        ("crossbar nets", lambda f: f"{f['crossbar_nets']:.0f}"),
        ("crossbar net, longest (um)", lambda f: f"{f['crossbar_longest_um']:.0f}"),
        ("crossbar net, mean (um)", lambda f: f"{f['crossbar_mean_um']:.1f}"),
        ("latest clock arrival at ss (ns)", lambda f: f"{f['latency'][0]:.3f}"),
    ]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - figure")
    for label, _ in trials:
        print(f"     - {label}")
    for name, value in rows:
        print(f"   * - {name}")
        for _, figures in trials:
            print(f"     - {value(figures)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
