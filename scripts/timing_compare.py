#!/usr/bin/env python3
# ============================================================================
# timing_compare.py   flow's timing against sign-off's, endpoint by endpoint
# ============================================================================
"""Compare two views written by timing_compare.tcl.

The reference view is sign-off's setup (one folder a corner, or one for all);
the other is the flow's. For each corner and side the worst endpoints of the
reference are looked up in the other view, and the difference of slack, cell
delay, wire delay, launch and capture latency, reconvergence credit,
uncertainty and check margin is given as other minus reference.
"""

import argparse
import json
import statistics
import sys
from pathlib import Path

PARTS = ["slack", "cell", "wire", "launch", "capture", "crpr", "uncertainty", "margin"]


def read_view(folders):
    ends, slacks, derates = {}, {}, set()
    for folder in folders:
        folder = Path(folder)
        rows = (folder / "ends.tsv").read_text().splitlines()
        header = rows[0].split("\t")
        for line in rows[1:]:
            row = dict(zip(header, line.split("\t")))
            key = (row["corner"], row["side"], row["endpoint"])
            ends[key] = {name: float(row[name]) for name in ("slack", "capture", "crpr", "uncertainty", "margin")}
            ends[key]["startpoint"] = row["startpoint"]
        for line in (folder / "slacks.tsv").read_text().splitlines():
            corner, side, pin, slack = line.split("\t")
            slacks[(corner, side, pin)] = float(slack)
        for path in folder.glob("paths_*_*.json"):
            corner, side = path.stem.split("_")[1:3]
            for report in json.loads(path.read_text()):
                for check in report.get("checks", []):
                    key = (corner, side, check["endpoint"])
                    if key in ends:
                        ends[key].update(split_path(check))
        sdc = folder / "read.sdc"
        if sdc.exists():
            derates |= {line.strip() for line in sdc.read_text().splitlines() if line.startswith("set_timing_derate")}
    return ends, slacks, derates


def split_path(check):
    """Launch latency, and cell and wire delay of the data path, in ns."""
    clock = check.get("source_clock_path", [])
    data = check.get("source_path", [])
    launch = clock[-1]["arrival"] if clock else (data[0]["arrival"] if data else 0.0)
    cell = wire = 0.0
    previous = None
    if clock and data and data[0]["pin"] != clock[-1]["pin"]:
        cell += data[0]["arrival"] - launch
    for point in data:
        if previous is not None:
            step = point["arrival"] - previous["arrival"]
            if point.get("instance") and point.get("instance") == previous.get("instance"):
                cell += step
            else:
                wire += step
        previous = point
    return {"launch": launch * 1e9, "cell": cell * 1e9, "wire": wire * 1e9}


def summary(values):
    if not values:
        return None
    return {"mean": statistics.mean(values), "worst": min(values), "best": max(values)}


def compare(reference, other, count):
    ref_ends, ref_slacks, _ = reference
    oth_ends, oth_slacks, _ = other
    table = {}
    keys = sorted({(corner, side) for corner, side, _ in ref_ends})
    for corner, side in keys:
        chosen = sorted((key for key in ref_ends if key[:2] == (corner, side)), key=lambda key: ref_ends[key]["slack"])
        chosen = chosen[:count]
        gaps = {part: [] for part in PARTS}
        missing = 0
        for key in chosen:
            if key not in oth_ends:
                missing += 1
                if key in oth_slacks:
                    gaps["slack"].append(oth_slacks[key] - ref_ends[key]["slack"])
                continue
            for part in PARTS:
                if part in ref_ends[key] and part in oth_ends[key]:
                    gaps[part].append(oth_ends[key][part] - ref_ends[key][part])
        worst_ref = ref_ends[chosen[0]]["slack"] if chosen else None
        other_keys = sorted((key for key in oth_slacks if key[:2] == (corner, side)), key=oth_slacks.get)
        worst_other = oth_slacks[other_keys[0]] if other_keys else None
        table[(corner, side)] = {
            "ends": len(chosen), "detailed": len(chosen) - missing,
            "worst_reference": worst_ref, "worst_other": worst_other,
            "gaps": {part: summary(values) for part, values in gaps.items()},
        }
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", nargs="+", required=True, help="sign-off view folders")
    parser.add_argument("--other", nargs="+", required=True, help="flow view folders")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--json", help="summary as JSON")
    args = parser.parse_args()

    reference = read_view(args.reference)
    other = read_view(args.other)
    table = compare(reference, other, args.count)
    if not table:
        sys.exit("timing_compare: no endpoints in the reference view")

    print(f"Other minus reference over the reference's worst {args.count} endpoints, ns")
    print(f"{'corner':6} {'side':4} {'ends':>4} {'worst ref':>9} {'worst oth':>9} "
          + " ".join(f"{part:>11}" for part in PARTS))
    for (corner, side), row in table.items():
        cells = []
        for part in PARTS:
            gap = row["gaps"][part]
            cells.append(f"{gap['mean']:+.3f}/{gap['worst']:+.3f}" if gap else f"{'-':>11}")
        print(f"{corner:6} {side:4} {row['ends']:4d} {row['worst_reference']:9.4f} {row['worst_other']:9.4f} "
              + " ".join(f"{cell:>11}" for cell in cells))
    print("Each column: mean/worst (most negative) difference.")
    if reference[2] != other[2]:
        print("Derates differ:")
        for line in sorted(reference[2] ^ other[2]):
            print("  " + ("reference " if line in reference[2] else "other     ") + line)
    else:
        print(f"Derates equal in both views ({len(reference[2])} set_timing_derate lines).")

    if args.json:
        Path(args.json).write_text(json.dumps(
            {f"{corner} {side}": row for (corner, side), row in table.items()}, indent=1) + "\n")


if __name__ == "__main__":
    main()
