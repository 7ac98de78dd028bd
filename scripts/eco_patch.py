#!/usr/bin/env python3
# ============================================================================
# eco_patch.py   cells, depth and delay of an ECO patch netlist
# ============================================================================

import argparse
import collections
import functools
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_map import OUTPUT_PINS, read_patch  # noqa: E402


def depth_table(cells, aliases):
    driver = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                driver[net] = cell
    inputs = {cell["name"]: [net for pin, net in cell["pins"].items() if pin not in OUTPUT_PINS]
              for cell in cells}

    @functools.lru_cache(maxsize=None)
    def level(net):
        net = aliases.get(net, net)
        if net not in driver:
            return 0
        cell = driver[net]
        return 1 + max((level(source) for source in inputs[cell["name"]]), default=0)

    ports = collections.defaultdict(int)
    for net in list(driver) + list(aliases):
        name = re.sub(r"\[\d+\]$", "", net)
        if not name.startswith("_"):
            ports[name] = max(ports[name], level(net))
    return ports


def worst_paths(log):
    paths = []
    for match in re.finditer(r"Endpoint (\S+), slack (-?[\d.]+)\s*\nStartpoint ([^,\s]+)", open(log).read()):
        paths.append((match.group(3), match.group(1), float(match.group(2))))
    arrivals = {match.group(2): float(match.group(1)) for match in
                re.finditer(r"^\s+([\d.]+)\s+arrival at (\S+)", open(log).read(), re.M)}
    return paths, arrivals


def main():
    parser = argparse.ArgumentParser(description="Report an ECO patch netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="slow corner Liberty, for the cell areas")
    parser.add_argument("--timing", required=True, help="synthesis log with its path report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, aliases = read_patch(args.netlist)
    areas = {}
    text = open(args.liberty).read()
    for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M):
        area = re.compile(r"^\s*area\s*:\s*([\d.]+)", re.M).search(text, match.end())
        if area:
            areas[match.group(1)] = float(area.group(1))

    with open(args.out, "w") as out:
        print("Patch cells by master\n", file=out)
        counts = collections.Counter(cell["master"] for cell in cells)
        print(f"{'master':34s} {'cells':>6s} {'area um2':>9s}", file=out)
        for master, count in sorted(counts.items()):
            print(f"{master:34s} {count:6d} {count * areas.get(master, 0.0):9.1f}", file=out)
        total_area = sum(areas.get(cell["master"], 0.0) for cell in cells)
        print(f"{'total':34s} {len(cells):6d} {total_area:9.1f}\n", file=out)

        print("Logic depth to each output, cells\n", file=out)
        for port, depth in sorted(depth_table(cells, aliases).items()):
            print(f"{port:20s} {depth:3d}", file=out)
        print("", file=out)

        paths, arrivals = worst_paths(args.timing)
        print("Slowest paths at ss, estimated wires, no input or output delay\n", file=out)
        print(f"{'from':20s} {'to':20s} {'ns':>7s}", file=out)
        for start, end, _ in paths:
            print(f"{start:20s} {end:20s} {arrivals.get(end, float('nan')):7.3f}", file=out)
        # An empty patch has no cells and so no paths to report
        if not paths and cells:
            print("FAIL  no path report in the synthesis log", file=out)
            sys.exit(1)


if __name__ == "__main__":
    main()
