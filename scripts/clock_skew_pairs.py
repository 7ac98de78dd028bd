#!/usr/bin/env python3
# ============================================================================
# clock_skew_pairs.py   pins that set sign-off's clock skew figure
# ============================================================================

import argparse
import fnmatch
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tempfile

TOLERANCE = 0.0005
SCRIPT = pathlib.Path(__file__).with_suffix(".tcl")


def fail(message):
    sys.exit(f"CLOCK SKEW PAIRS FAIL  {message}")


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


# ----------------------------------------------------------------------------
# Sign-off's records
# ----------------------------------------------------------------------------

def read_figures(folder):
    report = folder / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report} cannot be read: {error}")
    figures = data.get("figures") or {}
    if "clock_skew_ns" not in figures:
        fail(f"{report} holds no clock_skew_ns figure")
    return data, figures


def timing_runs(folder, figures):
    runs = [(path.parent.parent.name, path.parent.name) for path in sorted(folder.glob("timing/*/*/sta.tsv"))]
    if not runs:
        fail(f"{folder}/timing holds no MODE/CORNER/sta.tsv")

    # Main mode and slow corner first, in the order of sign-off's figures
    order = list(figures)
    def rank(run):
        key = f"setup_slack_{run[0]}_{run[1]}_ns"
        return order.index(key) if key in order else len(order)
    return sorted(runs, key=rank)


def read_records(path):
    sinks, macros = {}, []
    ended = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and len(fields) == 4:
            sinks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
        elif fields[0] == "register" and len(fields) >= 3 and fields[2] == "1":
            macros.append(fields[1])
        elif fields[0] == "end":
            ended = True
    if not ended:
        fail(f"{path} is cut short (no end record)")
    if not sinks:
        fail(f"{path} holds no clock sink records")
    return sinks, macros


def clock_edges(sdc, clock):
    for line in sdc.read_text().splitlines():
        if not line.startswith("create_clock") or f"-name {clock} " not in line:
            continue
        period = float(re.search(r"-period (\S+)", line).group(1))
        waveform = re.search(r"-waveform \{(\S+) (\S+)\}", line)
        if waveform:
            return period, float(waveform.group(1)), float(waveform.group(2))
        return period, 0.0, period / 2
    fail(f"{sdc} creates no clock {clock}")


# ----------------------------------------------------------------------------
# Timer session on sign-off's layout and parasitics
# ----------------------------------------------------------------------------

def liberty_files(sta_tcl, kits):
    match = re.search(r"set ::so::libs \[list (.*)\]", sta_tcl.read_text())
    if not match:
        fail(f"{sta_tcl} names no Liberty files")
    found = []
    for name in re.findall(r'"([^"]+)"', match.group(1)):
        path = pathlib.Path(name)
        if not path.is_file():
            # The sign-off run's own checkout may be gone: take the kit copy of the build
            copies = [kit / path.name for kit in kits if (kit / path.name).is_file()]
            if not copies:
                fail(f"Liberty {name} is missing, and no --kit folder holds {path.name}")
            path = copies[0]
        found.append(str(path))
    return found


def run_timer(folder, mode, corner, clock, pins, pair, args, work):
    run = folder / "timing" / mode / corner
    inputs = {
        "SKEW_ODB": folder / "layout" / "final.odb",
        "SKEW_SPEF": folder / "parasitics" / f"{corner}.spef",
        "SKEW_SDC": run / "effective.sdc",
        "sta.tcl": run / "sta.tcl",
    }
    for path in inputs.values():
        if not path.is_file():
            fail(f"{path} is missing")
    out = work / f"{mode}_{corner}.tsv"
    log = work / f"{mode}_{corner}.log"
    env = dict(os.environ,
               SKEW_LIBS=tcl_list(liberty_files(inputs.pop("sta.tcl"), args.kit)),
               SKEW_CLOCK=clock,
               SKEW_PINS=tcl_list(pins),
               SKEW_PAIR=tcl_list(pair),
               SKEW_LATE_GATES=tcl_list(args.late_gates),
               SKEW_OUT=str(out),
               **{key: str(value) for key, value in inputs.items()})
    command = ["openroad", "-no_splash", "-exit", "-threads", str(args.threads), str(SCRIPT)]
    print(f"timer: {' '.join(f'{key}={shlex.quote(env[key])}' for key in ('SKEW_ODB', 'SKEW_SPEF', 'SKEW_SDC'))}")
    print(f"       log {log}")
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except FileNotFoundError:
        fail("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"timer session ran past {args.timeout} s; see {log}")
    if code != 0 or not out.is_file():
        fail(f"timer session ended with {code}; see {log}")
    records = [line.split("\t") for line in out.read_text().splitlines()]
    if not records or records[-1] != ["end"]:
        fail(f"timer session stopped early; see {log}")
    return records


def edge_latency(early, late, edge_times):
    # A latency under half a period is assumed, so the edge that reaches the
    # pin is the latest source edge before its arrival.
    middle = (early + late) / 2
    start = max([time for time in edge_times if time <= min(early, late)], default=0.0)
    return middle - start


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Finds the clock pins that set sign-off's clock_skew_ns.")
    parser.add_argument("folder", type=pathlib.Path, help="sign-off output folder, such as build/signoff/cce")
    parser.add_argument("--pairs", type=int, default=5)
    parser.add_argument("--late-gates", nargs="*", default=["*u_cap0_gate*", "*u_cap1_gate*"])
    parser.add_argument("--lockups", default="scan_lockup_*")
    parser.add_argument("--kit", type=pathlib.Path, nargs="*", default=None,
                        help="folders holding Liberty copies (default FOLDER/../../flow/kit)")
    parser.add_argument("--no-timer", action="store_true", help="sign-off's records only, no late-gate flags")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", type=pathlib.Path, help="folder for the timer's script output and log")
    args = parser.parse_args()
    folder = args.folder.resolve()
    if args.kit is None:
        args.kit = [folder.parent.parent / "flow" / "kit"]

    data, figures = read_figures(folder)
    figure = figures["clock_skew_ns"]

    # Every mode, corner and clock whose sink records span the figure
    matches, records = [], {}
    for mode, corner in timing_runs(folder, figures):
        sinks, macros = read_records(folder / "timing" / mode / corner / "sta.tsv")
        records[mode, corner] = sinks, macros
        for clock, pins in sinks.items():
            spread = max(pins.values()) - min(pins.values())
            if abs(spread - figure) <= TOLERANCE:
                matches.append((mode, corner, clock))
    if not matches:
        fail(f"no mode, corner and clock of {folder}/timing spans clock_skew_ns = {figure:.6f} ns")

    mode, corner, clock = matches[0]
    sinks, macros = records[mode, corner]
    latency = sinks[clock]
    ordered = sorted(latency, key=latency.get)
    earliest = ordered[:args.pairs]
    latest = ordered[::-1][:args.pairs]
    pairs = sorted(((latency[late] - latency[early], early, late) for early in earliest for late in latest),
                   reverse=True)[:args.pairs]
    lockups = [pin for pin in ordered if fnmatch.fnmatchcase(pin.split("/")[0], args.lockups)]

    print(f"sign-off folder {folder}: {data.get('name')} {data.get('verdict')}")
    print(f"clock_skew_ns   {figure:.6f}   clock_latency_ns {figures.get('clock_latency_ns', float('nan')):.6f}")
    print("spanned by the sink records of: " + ", ".join(f"{m} {c} {k}" for m, c, k in matches))
    print(f"taken below: mode {mode}, corner {corner}, clock {clock}, {len(latency)} sinks, "
          f"{len(macros)} macro clock pins not among them")

    late_pins, gates, timer = {}, {}, {}
    between, own, timer_skew = [], [], {}
    if not args.no_timer:
        work = args.work or pathlib.Path(tempfile.mkdtemp(prefix="clock_skew_pairs_"))
        work.mkdir(parents=True, exist_ok=True)
        pins = list(dict.fromkeys(earliest + latest + lockups + macros))
        for fields in run_timer(folder, mode, corner, clock, pins, (pairs[0][1], pairs[0][2]), args, work):
            kind = fields[0]
            if kind == "pin":
                timer[fields[1]] = (fields[2], *map(float, fields[3:7]))
            elif kind == "late":
                late_pins[fields[1]] = fields[2]
            elif kind == "gate":
                gates[fields[1]] = int(fields[2])
            elif kind == "between":
                between.append(fields[1:])
            elif kind == "own":
                own.append(fields[1:])
            elif kind == "timer_skew":
                timer_skew[fields[1]] = fields[2:]

    period, rise_time, fall_time = clock_edges(folder / "timing" / mode / corner / "effective.sdc", clock)
    edge_times = (rise_time, fall_time, rise_time + period, fall_time + period)

    def flags(pin):
        found = []
        if pin in late_pins:
            found.append("late gate " + late_pins[pin])
        if pin in lockups:
            found.append("lockup latch")
        if pin in macros:
            found.append("macro clock pin")
        return ", ".join(found) or ("-" if not args.no_timer else "late gate not checked")

    def edges(pin):
        if pin not in timer:
            return "", "", ""
        _, rise_early, rise_late, fall_early, fall_late = timer[pin]
        rise = edge_latency(rise_early, rise_late, edge_times)
        fall = edge_latency(fall_early, fall_late, edge_times)
        active = ""
        if pin in latency:
            active = "rise" if abs(rise - latency[pin]) <= 0.001 else "fall" if abs(fall - latency[pin]) <= 0.001 else "?"
        return f"{rise:.4f}", f"{fall:.4f}", active

    # Pair and runners-up
    print()
    print("The figure is the spread of sign-off's sink latencies, so its pair is the earliest and the latest")
    print("sink. The timer's rise and fall columns are each edge's latency at the pin, midway early/late.")
    for title, chosen in (("earliest sinks", earliest), ("latest sinks", latest)):
        print()
        print(f"{title:<15} {'latency':>8} {'rise':>8} {'fall':>8} {'edge':<5} pin   [flags]")
        for pin in chosen:
            rise, fall, active = edges(pin)
            print(f"{'':<15} {latency[pin]:>8.4f} {rise:>8} {fall:>8} {active:<5} {pin}   [{flags(pin)}]")
    print()
    print(f"{'pairs':<15} {'spread':>8}  early pin -> late pin")
    for spread, early, late in pairs:
        print(f"{'':<15} {spread:>8.4f}  {early} -> {late}")

    # Figure with each class of sink left out
    print()
    print(f"{'sinks taken':<52} {'count':>6} {'spread':>8}  early pin .. late pin")
    def spread_line(label, chosen, values=None):
        values = values or latency
        if not chosen:
            return
        low = min(chosen, key=values.get)
        high = max(chosen, key=values.get)
        print(f"{label:<52} {len(chosen):>6} {values[high] - values[low]:>8.4f}  {low} .. {high}")
    spread_line("all (the figure)", ordered)
    spread_line("without lockup latches", [pin for pin in ordered if pin not in lockups])
    if not args.no_timer:
        spread_line("without late capture branches", [pin for pin in ordered if pin not in late_pins])
        spread_line("without either", [pin for pin in ordered if pin not in lockups and pin not in late_pins])
        rising = dict(latency)
        for pin in lockups:
            if pin in timer:
                rising[pin] = float(edges(pin)[0])
        spread_line("lockup latches at their rising edge", ordered, rising)
        macro_rise = {pin: float(edges(pin)[0]) for pin in macros if pin in timer}
        if macro_rise:
            spread_line("lockups rising, with the macro clock pins rising", ordered + list(macro_rise),
                        {**rising, **macro_rise})
        print()
        if not gates:
            print(f"note: no clock gate matches {' '.join(args.late_gates)} in the layout")
        print(f"late capture gates: {len(gates)}, {sum(gates.values())} clock pins behind them "
              f"({sum(1 for pin in ordered if pin in late_pins)} of them among the sinks)")
        if macro_rise:
            low, high = min(macro_rise.values()), max(macro_rise.values())
            print(f"macro clock pins: {len(macro_rise)}, rising-edge latency {low:.4f} to {high:.4f} ns, "
                  f"not in sign-off's sinks")

        # Timed paths
        print()
        print("timed paths between the pair (worst slack, ns):")
        for start, end, side, slack in between:
            print(f"  {'setup' if side == 'max' else 'hold':<5} {start} -> {end}: {slack}")
        print("timed paths at each pin's register (worst slack, ns):")
        for cell, direction, side, slack in own:
            print(f"  {'setup' if side == 'max' else 'hold':<5} {direction:<4} {cell}: {slack}")
        print(f"timer's report_clock_skew for {clock} (worst launch/capture pair, CRPR and uncertainty in):")
        for side, values in timer_skew.items():
            if values == ["none"]:
                print(f"  {side}: none")
                continue
            skew, source, source_latency, target, target_latency, crpr = values
            print(f"  {side}: {skew} ns, launch {source} {source_latency}, capture {target} {target_latency}, "
                  f"CRPR {crpr}")


if __name__ == "__main__":
    main()
