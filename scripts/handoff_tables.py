#!/usr/bin/env python3
# ============================================================================
# handoff_tables.py   datasheet tables of the integration notes
# ============================================================================

import argparse
import collections
import json
import pathlib
import re
import sys
import tomllib

from pin_map import layout_tag, replace_block, simple_table

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}


def fail(message):
    sys.exit(f"TABLES FAIL  {message}")


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} does not exist")
    return path.read_text()


def report_layout(report):
    """The final DEF that a sign-off report judged, as a short tag."""
    inputs = json.loads(read(report)).get("inputs", {})
    # The frozen check's start, release 1.2's layout in build/base, is an
    # input of release 1.3's sign-off too, and is not the layout judged.
    judged = [(name, digest) for name, digest in inputs.items()
              if name.endswith("final.def") and not name.startswith("build/base/")]
    if len(judged) != 1:
        fail(f"{report} does not name exactly one final.def")
    return f"{judged[0][0]} {judged[0][1][:12]}"


# ----------------------------------------------------------------------------
# Hand-off folder and read-back
# ----------------------------------------------------------------------------

def files_table(manifest):
    rows = []
    for line in read(manifest).splitlines():
        match = re.match(r"^(\S+)\s+[0-9a-f]{64}\s+(.*?); (.*)$", line)
        if match:
            rows.append(match.groups())
    if not rows:
        fail(f"{manifest} lists no files")
    return simple_table(("file", "content", "generator"), rows)


def readback_table(readback):
    rows = []
    for line in read(readback).splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[0] in ("func", "shift"):
            rows.append(fields)
    if len(rows) != 4 or "READBACK PASS" not in read(readback):
        fail(f"{readback} is not a passing read-back of four figures")
    return simple_table(("mode", "corner", "check", "read-back (ns)", "sign-off (ns)", "difference (ns)", "result"),
                        rows)


# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

def clock_table(clocks_rpt, figures):
    rows = []
    lines = read(clocks_rpt).splitlines()
    header = lines[0].split() if lines else []
    needed = ("mode", "corner", "clock", "sinks", "insertion", "skew", "slew")
    if any(name not in header for name in needed):
        fail(f"{clocks_rpt} has no header with the columns {' '.join(needed)}")
    column = {name: header.index(name) for name in header}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) >= len(header) and fields[column["mode"]] == "func" and fields[column["corner"]] in CORNERS:
            corner, clock = fields[column["corner"]], fields[column["clock"]]
            key = f"clock_arrival_{clock}_func_{CORNERS[corner]}_ns"
            if key not in figures:
                fail(f"the sign-off report has no {key}")
            rows.append((clock, CORNERS[corner], fields[column["sinks"]], f"{figures[key]:.3f}",
                         fields[column["insertion"]], fields[column["skew"]], fields[column["slew"]]))
    if len(rows) != 6:
        fail(f"{clocks_rpt} does not give both clocks at three corners")
    rows.sort(key=lambda row: (row[0], list(CORNERS.values()).index(row[1])))
    return simple_table(("clock", "corner", "sinks", "mean latency (ns)", "latest latency (ns)", "skew (ns)",
                         "tree slew (ns)"), rows)


def arrivals(check_rpt):
    """{port: (early, late)} of rising-edge arrivals after the ring_clk edge."""
    found = {}
    port = None
    for line in read(check_rpt).splitlines():
        if line.startswith("arrival "):
            port = line.split()[1]
            continue
        match = re.match(r"\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)", line)
        if port and match:
            values = [float(value) for value in match.groups()[1:] if value != "---"]
            found[port] = (min(values[0::2]), max(values[1::2]))
    return found


def forwarding_table(check):
    rows = []
    for corner in ("ss", "ff"):
        found = arrivals(pathlib.Path(check) / f"func_{corner}.rpt")
        if "ring_clk_out" not in found or len(found) < 10:
            fail(f"func_{corner}.rpt lacks the ring output arrivals")
        clock_early, clock_late = found.pop("ring_clk_out")
        data_early = min(early for early, _ in found.values())
        data_late = max(late for _, late in found.values())
        rows.append((CORNERS[corner], f"{clock_early:.2f} to {clock_late:.2f}", f"{data_early:.2f} to {data_late:.2f}",
                     f"{data_early - clock_late:.2f} to {data_late - clock_early:.2f}"))
    return simple_table(("corner", "ring_clk_out after ring_clk (ns)", "ring_out_* after ring_clk (ns)",
                         "ring_out_* after ring_clk_out (ns)"), rows)


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def sdc_lines(path):
    return re.sub(r"\\\n\s*", " ", read(path)).splitlines()


def port_group(names):
    """samp_data[0..63] as samp_data[63:0], with runs of bits kept apart."""
    buses = collections.defaultdict(list)
    for name in names:
        base, _, index = name.partition("[")
        buses[base].append(int(index.rstrip("]")) if index else None)
    groups = []
    for base, indices in sorted(buses.items()):
        if indices == [None]:
            groups.append(base)
            continue
        indices.sort()
        runs = [[indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][-1] + 1:
                runs[-1].append(index)
            else:
                runs.append([index])
        groups += [f"{base}[{run[-1]}:{run[0]}]" if len(run) > 1 else f"{base}[{run[0]}]" for run in runs]
    return ", ".join(groups)


def budgets(sdc):
    found = collections.defaultdict(dict)
    for line in sdc_lines(sdc):
        match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                         r"( -reference_pin)?.*\[get_ports \{(\S+)\}\]$", line)
        if match:
            kind, value, clock, side, reference, port = match.groups()
            found[(kind, clock, bool(reference))].setdefault(port, {})[side] = float(value)
        match = re.match(r"set_max_delay -from (.*) (\S+)$", line)
        if match and "get_ports" in match.group(1):
            for port in re.findall(r"get_ports \{(\S+)\}", match.group(1)):
                found[("reset", "-", False)].setdefault(port, {})["max"] = float(match.group(2))
    return found


def budget_table(sdcs):
    per_port = collections.defaultdict(dict)
    for mode, path in sdcs.items():
        for (kind, clock, reference), ports in budgets(path).items():
            for port, sides in ports.items():
                per_port[(kind, clock, reference, port)][mode] = (sides.get("min"), sides.get("max"))

    # Ports with the same budgets in every mode share a row.
    groups = collections.defaultdict(list)
    for (kind, clock, reference, port), modes in per_port.items():
        values = tuple(modes.get(mode, (None, None)) for mode in sdcs)
        groups[(kind, clock, reference, values)].append(port)

    body = []
    for (kind, clock, reference, values), ports in groups.items():
        against = "mean latency" if reference else ("pin" if clock != "-" else "-")
        cells = ["-" if high is None else (f"{high:g}" if low is None else f"{low:g} / {high:g}")
                 for low, high in values]
        label = {"input": "input delay", "output": "output delay", "reset": "max delay from pin"}[kind]
        body.append((port_group(ports), label, clock, against, *cells))
    order = {"input delay": 0, "output delay": 1, "max delay from pin": 2}
    body.sort(key=lambda row: (order[row[1]], row[0]))
    return simple_table(("ports", "budget", "clock", "edge taken at", *[f"{mode} min / max (ns)" for mode in sdcs]),
                        body)


def static_table(sdcs):
    values = collections.defaultdict(dict)
    for mode, path in sdcs.items():
        for line in sdc_lines(path):
            match = re.match(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", line)
            if match:
                values[match.group(2)][mode] = match.group(1)
    return simple_table(("port", *sdcs), [(port, *[modes.get(mode, "not held") for mode in sdcs])
                                          for port, modes in sorted(values.items())])


def environment_table(sdc):
    drivers = collections.Counter()
    loads = collections.Counter()
    for line in sdc_lines(sdc):
        match = re.match(r"set_driving_cell .*-lib_cell (\S+) -pin \{(\S+)\}", line)
        if match:
            drivers[f"{match.group(1)} ({match.group(2)})"] += 1
        match = re.match(r"set_load -pin_load (\S+)", line)
        if match:
            loads[f"{float(match.group(1)) * 1000:g} fF"] += 1
    rows = [("inputs, clocks included", driver, str(count)) for driver, count in drivers.items()]
    rows += [("outputs", load, str(count)) for load, count in loads.items()]
    if not drivers or not loads:
        fail(f"{sdc} sets no drivers or loads")
    return simple_table(("ports", "driver or load", "ports"), rows)


def shift_period(sdc):
    periods = {clock: float(period) for period, clock in
               re.findall(r"create_clock -name \S+ -period (\S+) \[get_ports \{(\S+)\}\]", read(sdc))}
    if set(periods) != {"clk", "ring_clk"}:
        fail(f"{sdc} does not clock clk and ring_clk")
    return periods


# ----------------------------------------------------------------------------
# Power and scan
# ----------------------------------------------------------------------------

def ir_table(report, limits):
    limit = tomllib.loads(read(limits))["limits"]["ir_drop_pct"]
    check = json.loads(read(report))["checks"].get("ir")
    if not check or check.get("status") != "pass":
        fail(f"{report} holds no passing ir check")
    rows = []
    for item in check["items"]:
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", item["text"])
        if not match:
            fail(f"unread ir item: {item['text']}")
        percent, _, millivolts, place = match.groups()
        percent, millivolts = float(percent), float(millivolts)
        supply = millivolts / percent * 100 / 1000
        rows.append((item["name"].split("/")[-1], f"{percent:.2f}", f"{millivolts:.1f}", place, f"{limit:g}",
                     f"{percent / limit * 100:.0f}%", f"{limit - percent:.2f} ({(limit - percent) * supply * 10:.0f} mV)"))
    return simple_table(("net", "drop (%)", "drop (mV)", "worst point", "limit (%)", "share of limit",
                         "left for the chip (%)"), rows)


def scan_table(chains_rpt, periods):
    rows = []
    for line in read(chains_rpt).splitlines():
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+", line)
        if match:
            chain, clock, length, lockups, inversions = match.groups()
            parity = "inverted" if int(inversions) % 2 else "not inverted"
            rows.append((chain, f"scan_in[{chain}]", f"scan_out[{chain}]", clock, f"{1000 / periods[clock]:g}",
                         length, lockups, parity))
    if len(rows) != 8:
        fail(f"{chains_rpt} does not list eight chains")
    return simple_table(("chain", "input", "output", "clock", "shift (MHz)", "flops", "lockup latches",
                         "scan_out against scan_in"), rows)


def macro_hold_table(report):
    text = read(report)
    hold = re.search(r"hold after rise used: (\S+) ns", text)
    rows = [match for match in re.findall(r"^(ss|tt|ff)\s+(\d+)\s+(\S+)\s+(\S+)", text, re.M)]
    if not hold or len(rows) != 3:
        fail(f"{report} lacks the hold after rise or a corner")
    return simple_table(("corner", "capture registers", "worst margin (ns)", "worst register", "hold after rise (ns)"),
                        [(CORNERS[corner], count, margin, register, hold.group(1))
                         for corner, count, margin, register in rows])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run on this layout")
    parser.add_argument("--ir", required=True, help="report.json of the sign-off run with the ir check")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--macro-hold", required=True)
    arguments = parser.parse_args()

    handoff = pathlib.Path(arguments.handoff)
    layout = layout_tag(arguments.def_file)
    if report_layout(arguments.signoff).split()[-1] != layout.split()[-1]:
        fail(f"{arguments.signoff} judged {report_layout(arguments.signoff)}, not {layout}")
    for report, target in ((arguments.clocks, "check-clocks"), (arguments.macro_hold, "check-macro-hold")):
        if pathlib.Path(report).stat().st_mtime < pathlib.Path(arguments.def_file).stat().st_mtime:
            fail(f"{report} is older than {arguments.def_file}: run make {target}")
    figures = json.loads(read(arguments.signoff))["figures"]
    sdcs = {mode: handoff / f"cce_{mode}.sdc" for mode in ("func", "shift")}
    periods = shift_period(sdcs["shift"])

    tool = "scripts/handoff_tables.py"
    ir_layout = report_layout(arguments.ir).split()[-1]
    blocks = [
        ("files", f"Hand-off files ({tool}, {handoff}/manifest.txt)", files_table(handoff / "manifest.txt")),
        ("readback", f"Read-back against sign-off ({tool}, {layout}, {arguments.signoff})",
         readback_table(pathlib.Path(arguments.check) / "readback.rpt")),
        ("clocks", f"Clock latency at the register pins, functional mode ({tool}, {layout}, {arguments.signoff})",
         clock_table(arguments.clocks, figures)),
        ("forwarding", f"Forwarded ring clock and ring data at the east pins ({tool}, {layout})",
         forwarding_table(arguments.check)),
        ("budgets", f"Port budgets ({tool}, {layout})", budget_table(sdcs)),
        ("static", f"Static test ports ({tool}, resolved SDC)", static_table(sdcs)),
        ("environment", f"Drivers and loads ({tool}, resolved SDC)", environment_table(sdcs["func"])),
        ("ir", f"Static drop ({tool}, final.def {ir_layout}{'' if ir_layout in layout else ', not the layout of the timing tables'}, "
               f"{arguments.ir})", ir_table(arguments.ir, arguments.limits)),
        ("scan", f"Scan chains ({tool}, {layout})", scan_table(handoff / "cce_scan_chains.rpt", periods)),
        ("macro-hold", f"SRAM read hold margin ({tool}, {layout})", macro_hold_table(arguments.macro_hold)),
    ]
    for name, caption, body in blocks:
        replace_block(arguments.doc, name, caption, body)

if __name__ == "__main__":
    main()
