#!/usr/bin/env python3
# ============================================================================
# tap_slack.py   table of the tap points' slack over all corners
# ============================================================================
"""Merge the per-corner summaries of tap_slack.tcl into one table.

Each argument is a summary file (NAME_CORNER.summary.tsv). The table gives,
for each item, the worst setup and hold slack at every corner, in ns, as
plain text or as an RST list-table.
"""

import argparse
import csv
import sys

CORNERS = ["ss", "tt", "ff"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("summaries", nargs="+")
    parser.add_argument("--rst", action="store_true", help="write an RST list-table")
    parser.add_argument("--title", default="Slack at the tap points, ns", help="title of the RST table")
    args = parser.parse_args()

    items, values = [], {}
    for name in args.summaries:
        with open(name) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["item"] not in items:
                    items.append(row["item"])
                values[(row["item"], row["corner"])] = row
    missing = [(item, corner) for item in items for corner in CORNERS if (item, corner) not in values]
    if missing:
        sys.exit(f"tap_slack: no figure for {missing[0][0]} at {missing[0][1]}")

    header = ["item", "ends"] + [f"setup {c}" for c in CORNERS] + [f"hold {c}" for c in CORNERS]
    rows = []
    for item in items:
        ends = values[(item, "ss")]["ends"]
        rows.append([item, ends] + [values[(item, c)]["setup_ns"] for c in CORNERS]
                    + [values[(item, c)]["hold_ns"] for c in CORNERS])

    if args.rst:
        print(f".. list-table:: {args.title}")
        print("   :header-rows: 1")
        print()
        for row in [header] + rows:
            print(f"   * - {row[0]}")
            for cell in row[1:]:
                print(f"     - {cell}")
        return
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))


if __name__ == "__main__":
    main()
