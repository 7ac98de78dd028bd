#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py   manifest of the hand-off folder, with checksums
# ============================================================================

import argparse
import collections
import hashlib
import json
import pathlib
import re
import subprocess
import sys

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}

# File name pattern, what it is, and what wrote it
GENERATORS = [
    (r"cce\.gds", "layout GDS", "final stage of the flow (flow/final.tcl, flow/gds.py), copied"),
    (r"cce\.lef", "abstract", "flow/handoff_views.tcl (write_abstract_lef)"),
    (r"cce\.v", "gate netlist", "flow/handoff_views.tcl (write_verilog -remove_cells)"),
    (r"cce_lvs\.v", "netlist with every cell and supply, for LVS",
     "flow/handoff_views.tcl (write_verilog -include_pwr_gnd)"),
    (r"cce_(ss|tt|ff)\.lib", "timing view, functional mode",
     "flow/handoff_liberty.tcl (write_timing_model), one corner a session"),
    (r"cce_(ss|tt|ff)\.spef", "parasitics", None),
    (r"cce_(func|shift)\.sdc", "constraints, resolved on the layout", "flow/handoff_sdc.tcl (write_sdc)"),
    (r"cce_scan_chains\.rpt", "scan chains of the gate netlist", "scripts/scan_chains.py trace"),
    (r"cce_scan_chains\.json", "order of every scan chain, scan_in first", "scripts/scan_chains.py trace"),
    (r"cce_pins\.rpt", "pin table: every signal pin's edge, layer and place, and the supply straps",
     "scripts/pin_map.py"),
    (r"rtl/(sky130|ihp)/.*\.sv", "kit wrapper", "committed source, copied"),
    (r"ihp/cce_ihp\.v", "IHP reference netlist", "make ihp-synth (tools/synth_ihp.tcl), copied"),
    (r"ihp/cce_ihp\.sdc", "IHP reference constraints, resolved", "flow/handoff_ihp_sdc.tcl (write_sdc)"),
]

SPEF_GENERATOR = {
    "signoff": "sign-off extraction of the same layout ({folder}/parasitics), copied",
    "flow": "final stage of the flow (flow/final.tcl, extract_parasitics), copied",
}


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            total.update(block)
    return total.hexdigest()


def same_layout(report, def_file):
    """Fails unless the sign-off report was made from this layout's DEF."""
    inputs = json.loads(pathlib.Path(report).read_text()).get("inputs", {})
    judged = {name: digest for name, digest in inputs.items() if name.endswith("final.def")}
    if not judged:
        sys.exit(f"HANDOFF FAIL  {report} names no final.def among its inputs")
    ours = sha256(def_file)
    if ours not in judged.values():
        names = ", ".join(f"{name} {digest[:12]}" for name, digest in judged.items())
        sys.exit(f"HANDOFF FAIL  {report} judged another layout ({names}), not {def_file} {ours[:12]}")
    return ours


def masters(netlist):
    counts = collections.Counter()
    pattern = re.compile(r"^\s*(sky130_\w+)\s+\S+\s*\(", re.M)
    counts.update(pattern.findall(pathlib.Path(netlist).read_text()))
    return counts


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def write(arguments):
    folder = pathlib.Path(arguments.dir)
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "manifest.txt")

    rows = []
    for path in files:
        name = path.relative_to(folder).as_posix()
        found = [(kind, generator) for pattern, kind, generator in GENERATORS if re.fullmatch(pattern, name)]
        if not found:
            sys.exit(f"HANDOFF FAIL  {name} has no generator in the manifest's table")
        kind, generator = found[0]
        if generator is None:
            generator = SPEF_GENERATOR[arguments.extraction].format(folder=arguments.signoff)
        rows.append((name, sha256(path), kind, generator))
    missing = [kind for pattern, kind, _ in GENERATORS
               if not any(re.fullmatch(pattern, row[0]) for row in rows)]
    if missing:
        sys.exit(f"HANDOFF FAIL  no file for: {', '.join(missing)}")

    layout_def = pathlib.Path(arguments.layout) / "final.def"
    if arguments.extraction == "signoff":
        layout_sha = same_layout(pathlib.Path(arguments.signoff) / "report.json", layout_def)
    else:
        layout_sha = sha256(layout_def)

    gates = masters(folder / "cce.v")
    every = masters(folder / "cce_lvs.v")
    left_out = sorted((master, count) for master, count in every.items() if master not in gates)
    kept = sorted((master, count) for master, count in gates.items()
                  if re.search(r"__(diode|fill|decap|tap)", master))

    commit = git("rev-parse", "HEAD")
    sources = ["flow/handoff.mk", "flow/handoff_views.tcl", "flow/handoff_liberty.tcl", "flow/handoff_sdc.tcl",
               "flow/handoff_ihp_sdc.tcl", "scripts/handoff_manifest.py", "scripts/scan_chains.py",
               "scripts/netlist.py", "constraints", "rtl/sky130", "rtl/ihp", "tools/tools.mk"]
    changed = git("status", "--porcelain", "--untracked-files=no", "--", *sources)

    width = max(len(row[0]) for row in rows)
    lines = [
        "Chilkat-CCE hand-off",
        "",
        f"commit      {commit}{'  (with uncommitted changes to the files it was built from)' if changed else ''}",
        f"layout      {layout_def}  sha256 {layout_sha}",
        f"parasitics  {arguments.extraction} extraction",
        "",
        f"{'file':<{width}}  {'sha256':<64}  content; generator",
    ]
    for name, digest, kind, generator in rows:
        lines.append(f"{name:<{width}}  {digest}  {kind}; {generator}")
    lines += ["", "Cells left out of cce.v and kept in cce_lvs.v (no logic function):"]
    lines += [f"  {master:<34} {count:>7}" for master, count in left_out]
    lines += ["Physical-only cells kept in cce.v, because they sit on signal nets:"]
    lines += [f"  {master:<34} {count:>7}" for master, count in kept] or ["  none"]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("write")
    command.add_argument("--dir", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--extraction", choices=sorted(SPEF_GENERATOR), required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("same-layout")
    command.add_argument("--report", required=True)
    command.add_argument("--def", dest="def_file", required=True)

    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
    else:
        same_layout(arguments.report, arguments.def_file)


if __name__ == "__main__":
    main()
