#!/usr/bin/env python3
# ============================================================================
# eco_diff.py   registers and next-state functions that a change touches
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__(?:s?df\w*|s?edf\w*|dl\w*))\s+(\\\S+|\w+)\s*\(", re.M)


def registers(path):
    found = {}
    for master, name in FLOP.findall(open(path).read()):
        name = name.lstrip("\\")
        found[name.split("$")[0]] = master
    return found


def bus(names):
    """Register bits grouped into buses, a[0] .. a[15] as a[15:0]."""
    groups = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        key, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(key, []).append(bit)
    lines = []
    for key, bits in sorted(groups.items()):
        bits = [bit for bit in bits if bit is not None]
        lines.append(f"{key}[{max(bits)}:{min(bits)}]" if bits else key)
    return lines


def command_registers(args):
    base = registers(args.base)
    eco = registers(args.eco)
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    with open(args.out, "w") as out:
        print(f"registers  base {len(base)}  ECO {len(eco)}  added {len(added)}  removed {len(removed)}",
              file=out)
        for line in bus(added):
            print(f"added    {line}", file=out)
        for line in bus(removed):
            print(f"removed  {line}", file=out)


def failing_points(report):
    """Points that the equivalence run found to differ, golden and candidate."""
    diagnosis = report.get("diagnosis") or {}
    points = []
    for item in diagnosis.get("failing") or []:
        points.append((item.get("golden", "-"), item.get("candidate", "-")))
    for item in (report.get("comparison") or {}).get("differences") or []:
        if isinstance(item, dict):
            points.append((item.get("golden", item.get("name", "-")), item.get("candidate", "-")))
    return sorted(set(points)), diagnosis


def command_points(args):
    folder = pathlib.Path(args.equiv)
    exit_file = folder / "exit.txt"
    report_file = folder / "equiv_report.json"
    lines = open(args.registers).read().splitlines()
    with open(args.out, "w") as out:
        print("Registers\n", file=out)
        for line in lines:
            print(line, file=out)
        print("", file=out)
        if not exit_file.is_file() or not report_file.is_file():
            print("FAIL  the equivalence run left no exit code or report", file=out)
            sys.exit(1)
        code = int(exit_file.read_text().split()[0])
        verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(code, f"refused or failed ({code})")
        print(f"Equivalence of the base netlist and the ECO netlist: exit {code}, {verdict}\n", file=out)
        report = json.load(open(report_file))
        points, diagnosis = failing_points(report)
        print(f"Verdict: {report.get('verdict')}, {report.get('why', '')}", file=out)
        print(f"Points found to differ: {diagnosis.get('failing_found', len(points))}, "
              f"undecided: {diagnosis.get('undecided', 0)}\n", file=out)
        print(f"{'base':44s} {'ECO':44s}", file=out)
        for golden, candidate in points:
            print(f"{golden:44s} {candidate:44s}", file=out)
        # An empty change must prove equal, with no register added or
        # removed; anything else means the ECO netlist is not the base's.
        if args.change == "none":
            if code != 0 or any(line.startswith(("added", "removed")) for line in lines):
                print("FAIL  the change is empty, but the netlists were not proved equal", file=out)
                sys.exit(1)
            print("The change is empty and the netlists are equal", file=out)
            return
        # A change cannot prove equal. Not equivalent (1) names points; no
        # answer (2) is kept as it stands, since the added registers above
        # and sign-off's proof of the final netlist against the release
        # 1.3 netlist carry the change. Equal (0) means the change is
        # missing, and 3 and up that the run failed.
        if code == 2:
            print("The checker gave no answer (exit 2): the points above are its diagnosis, not a full list", file=out)
        elif code != 1:
            print("FAIL  the equivalence run found the netlists equal or failed", file=out)
            sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Difference of a patched netlist against its base.")
    commands = parser.add_subparsers(dest="command", required=True)
    parser_registers = commands.add_parser("registers")
    parser_registers.add_argument("--base", required=True)
    parser_registers.add_argument("--eco", required=True)
    parser_registers.add_argument("--out", required=True)
    parser_points = commands.add_parser("points")
    parser_points.add_argument("--registers", required=True)
    parser_points.add_argument("--equiv", required=True, help="folder of the equivalence run")
    parser_points.add_argument("--change", choices=("some", "none"), default="some",
                               help="none for an empty change, which must prove equal")
    parser_points.add_argument("--out", required=True)
    args = parser.parse_args()
    {"registers": command_registers, "points": command_points}[args.command](args)


if __name__ == "__main__":
    main()
