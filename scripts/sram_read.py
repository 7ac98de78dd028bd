#!/usr/bin/env python3
# ============================================================================
# sram_read.py   SRAM clock-to-output scaling and read capture slack
# ============================================================================

import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
SRAM_DIR = PDK / "sky130_sram_macros"
CELL_DIR = PDK / "sky130_fd_sc_hd" / "lib"
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
REFERENCE = "sram_1rw1r_32_256_8_sky130"

# Arcs of the standard cells that stand in for the macro's temperature and
# corner sensitivity, read at one input slew and load.
CELL_ARCS = [
    ("inv_1", "Y", "A"),
    ("inv_4", "Y", "A"),
    ("nand2_1", "Y", "A"),
    ("nand3_1", "Y", "A"),
    ("nor2_1", "Y", "A"),
    ("buf_2", "X", "A"),
    ("dfxtp_1", "Q", "CLK"),
]
CELL_SLEW = 0.10
CELL_LOAD = 0.010


def fail(message):
    sys.exit(f"SRAM READ FAIL  {message}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def block(text, start):
    """The text between the brace that follows start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    fail("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def table(text, name):
    match = re.search(rf"{name}\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not match:
        return None
    body = block(text, match.start())
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))]
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
    return {"template": match.group(1), "rows": rows,
            "index_1": numbers(index_1.group(1)) if index_1 else None,
            "index_2": numbers(index_2.group(1)) if index_2 else None}


def sram_view(path):
    """Conditions and clock-to-output table of an OpenRAM Liberty view."""
    text = path.read_text()
    conditions = block(text, text.index("operating_conditions"))
    view = {"file": path.name,
            "cell": re.search(r"^cell\s*\((\w+)\)", text, re.M).group(1),
            "process": float(re.search(r"process\s*:\s*([0-9.]+)", conditions).group(1)),
            "voltage": float(re.search(r"voltage\s*:\s*([0-9.]+)", conditions).group(1)),
            "temperature": float(re.search(r"temperature\s*:\s*(-?[0-9.]+)", conditions).group(1)),
            "nom_temperature": float(re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text).group(1)),
            "corner": re.search(r"_(TT|SS|FF)_", path.name).group(1),
            "file_voltage": float(".".join(re.search(r"_(\d)p(\d)V_", path.name).groups())),
            "file_temperature": float(re.search(r"_(-?\d+)C\.lib$", path.name).group(1))}
    template = block(text, text.index("lu_table_template(CELL_TABLE)"))
    loads = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", template).group(1))
    arcs = {}
    for port in (0, 1):
        bus = block(text, re.search(rf"bus\s*\(\s*dout{port}\s*\)", text).start())
        if f'related_pin : "clk{port}"' not in bus or "falling_edge" not in bus:
            fail(f"{path.name}: dout{port} is not timed from the falling edge of clk{port}")
        rise = table(bus, "cell_rise")["rows"]
        fall = table(bus, "cell_fall")["rows"]
        if rise != fall or any(row != rise[0] for row in rise):
            fail(f"{path.name}: dout{port} delay depends on the edge or the clock slew")
        arcs[port] = rise[0]
    if arcs[0] != arcs[1]:
        fail(f"{path.name}: the two read ports differ")
    view["loads"] = loads
    view["delay"] = arcs[1]
    return view


def sram_model(path):
    text = path.read_text()
    delay = re.search(r"parameter\s+DELAY\s*=\s*([0-9.]+)", text)
    hold = re.search(r"parameter\s+T_HOLD\s*=\s*([0-9.]+)", text)
    return {"file": path.name, "delay": float(delay.group(1)) if delay else None,
            "hold": float(hold.group(1)) if hold else None,
            "arbitrary": "arbitrary" in text}


def interpolate(values, axis_1, axis_2, x, y):
    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2
    i = bracket(axis_1, x)
    j = bracket(axis_2, y)
    tx = (x - axis_1[i]) / (axis_1[i + 1] - axis_1[i])
    ty = (y - axis_2[j]) / (axis_2[j + 1] - axis_2[j])
    low = values[i][j] + (values[i][j + 1] - values[i][j]) * ty
    high = values[i + 1][j] + (values[i + 1][j + 1] - values[i + 1][j]) * ty
    return low + (high - low) * tx


def cell_delay(text, cell, pin, related):
    """Mean of rise and fall delay of one arc at CELL_SLEW and CELL_LOAD."""
    start = text.index(f'cell ("sky130_fd_sc_hd__{cell}")')
    body = block(text, start)
    pin_body = block(body, re.search(rf'pin\s*\(\s*"{pin}"\s*\)', body).start())
    for match in re.finditer(r"timing\s*\(\s*\)", pin_body):
        timing = block(pin_body, match.start())
        if re.search(rf'related_pin\s*:\s*"{related}"', timing):
            delays = []
            for name in ("cell_rise", "cell_fall"):
                found = table(timing, name)
                delays.append(interpolate(found["rows"], found["index_1"], found["index_2"], CELL_SLEW, CELL_LOAD))
            return sum(delays) / 2
    fail(f"no arc {related} -> {pin} in {cell}")


def cell_ratios(numerator, denominator):
    top = (CELL_DIR / numerator).read_text()
    bottom = (CELL_DIR / denominator).read_text()
    return [(f"{cell} {related}->{pin}", cell_delay(top, cell, pin, related) / cell_delay(bottom, cell, pin, related))
            for cell, pin, related in CELL_ARCS]


# ----------------------------------------------------------------------------
# Scale factors
# ----------------------------------------------------------------------------

def fit_line(points):
    n = len(points)
    mean_x = sum(x for x, _ in points) / n
    mean_y = sum(y for _, y in points) / n
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / sum((x - mean_x) ** 2 for x, _ in points)
    return lambda x: mean_y + slope * (x - mean_x)


def fit_inverse(points):
    # Least squares of y = a / x.
    a = sum(y / x for x, y in points) / sum(1 / x ** 2 for x, _ in points)
    return lambda x: a / x


def factors(views, column, target_voltage):
    by_key = {(view["cell"], view["corner"], view["file_voltage"], view["file_temperature"]): view for view in views}
    try:
        tt = by_key[(REFERENCE, "TT", 1.8, 25.0)]["delay"][column]
        ss = by_key[(REFERENCE, "SS", 1.8, 25.0)]["delay"][column]
        volts = [(voltage, by_key[(REFERENCE, "TT", voltage, 25.0)]["delay"][column]) for voltage in (1.7, 1.8, 1.9)]
        cold = by_key[(REFERENCE, "TT", 1.8, 0.0)]["delay"][column]
        hot = by_key[(REFERENCE, "TT", 1.8, 100.0)]["delay"][column]
    except KeyError as missing:
        fail(f"kit view missing: {missing}")
    line = fit_line(volts)
    inverse = fit_inverse(volts)
    result = {"process": ss / tt,
              "voltage_linear": line(target_voltage) / line(1.8),
              "voltage_inverse": inverse(target_voltage) / inverse(1.8),
              "voltage_residual": max(abs(inverse(v) - d) for v, d in volts),
              "line_residual": max(abs(line(v) - d) for v, d in volts),
              "cold": cold / tt, "hot": hot / tt}
    # OpenRAM's analytical corners move the threshold by 2 x 0.008625 V per
    # degree. The threshold that fits the 100 C view predicts the 0 C view.
    step = 2 * 0.008625 * 25
    ratio = (1 - tt / hot) / 3
    result["fit_threshold"] = 1.8 - step / ratio
    result["cold_predicted"] = 1 / (1 + ratio)
    return result


# ----------------------------------------------------------------------------
# Timer runs
# ----------------------------------------------------------------------------

def run_timer(args, out, assign):
    env = dict(os.environ, READ_DB=args.db, READ_SPEF=args.spef, READ_LIB_SS=args.lib_ss,
               READ_SRAM_LIB=args.sram_lib, READ_PERIOD=str(args.period), READ_OUT=str(out),
               READ_ASSIGN=" ".join(f"{value:.4f}" for value in assign))
    command = ["openroad", "-no_splash", "-exit", "-threads", str(args.threads), "scripts/sram_read.tcl"]
    with open(out / "timer.log", "w") as log:
        code = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    text = (out / "timer.log").read_text()
    if code != 0 or "sram_read: wrote" not in text:
        fail(f"timer run failed ({code}), see {out / 'timer.log'}")


def sdc_figures(path):
    text = pathlib.Path(path).read_text()
    late = re.search(rf"set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay\s+\[get_lib_cells\s+\*/{MACRO}\]", text)
    hold = re.search(r"set_clock_uncertainty\s+-hold\s+([0-9.]+)", text)
    if not late or not hold:
        fail(f"{path}: no late derate on the macro or no hold uncertainty")
    return float(late.group(1)), float(hold.group(1))


def ns(value):
    return value * 1e9


def group_of(pin):
    match = re.match(r"g_bank\[(\d)\]\.u_bank\.g_macro\[(\d)\]\.u_sram\.u_macro/dout(\d)", pin)
    return f"bank {match.group(1)} port {match.group(3)}", f"bank {match.group(1)} macro {match.group(2)}"


def capture_paths(out):
    paths = []
    for check in json.loads((out / "capture.json").read_text())["checks"]:
        clock_pin = check["source_clock_path"][-1]
        start = check["source_path"][0]
        if not re.search(r"/clk\d$", clock_pin["pin"]) or "/dout" not in start["pin"]:
            fail(f"path to {check['endpoint']} does not start at a macro clock pin and dout")
        paths.append({"end": check["endpoint"], "start": start["pin"], "clock_pin": clock_pin["pin"],
                      "arc": ns(start["arrival"] - clock_pin["arrival"]), "load": start.get("capacitance", 0.0),
                      "slack": ns(check["slack"]), "group": group_of(start["pin"])[0]})
    return paths


def hold_margins(out, paths, hold_after_rise, uncertainty):
    arrivals = {}
    for line in (out / "clocks.txt").read_text().splitlines():
        kind, pin, value = line.split()
        arrivals[pin] = float(value)
    library_hold = {check["endpoint"]: ns(check["margin"])
                    for check in json.loads((out / "hold.json").read_text())["checks"]}
    margins = {}
    for path in paths:
        flop = path["end"].rsplit("/", 1)[0]
        capture = arrivals.get(f"{flop}/CLK")
        macro = arrivals.get(path["clock_pin"])
        if capture is None or macro is None or path["end"] not in library_hold:
            fail(f"no hold terms for {path['end']}")
        need = capture - macro + library_hold[path["end"]] + uncertainty
        margins[path["end"]] = hold_after_rise - need
    return margins


def downstream(out):
    worst = {}
    for check in json.loads((out / "downstream.json").read_text())["checks"]:
        flop = check["startpoint"].rsplit("/", 1)[0]
        slack = ns(check["slack"])
        if flop not in worst or slack < worst[flop][0]:
            worst[flop] = (slack, check["endpoint"])
    return worst


def assigned_slack(out, value):
    path = out / f"assigned_{value:.4f}.rpt"
    match = re.search(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", path.read_text()) if path.exists() else None
    if not match:
        fail(f"no slack in {path}")
    return float(match.group(1))


# ----------------------------------------------------------------------------
# Document tables
# ----------------------------------------------------------------------------

def simple_table(header, body):
    widths = [max(len(str(row[column])) for row in [header, *body]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *map(line, body), rule])


def replace_block(doc, name, caption, body):
    text = pathlib.Path(doc).read_text()
    pattern = re.compile(rf"(^\.\. begin generated {re.escape(name)}\n)(.*?)(^\.\. end generated {re.escape(name)}\n)",
                         re.S | re.M)
    if not pattern.search(text):
        fail(f"{doc} has no block '{name}'")
    table_text = "\n".join(f"   {line}".rstrip() for line in body.rstrip("\n").splitlines())
    generated = f".. Written by scripts/sram_read.py; do not edit by hand.\n\n.. table:: {caption}\n\n{table_text}\n\n"
    text = pattern.sub(lambda match: match.group(1) + generated + match.group(3), text)
    pathlib.Path(doc).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="layout database")
    parser.add_argument("--spef", required=True, help="parasitics of the slow corner")
    parser.add_argument("--lib-ss", default=str(CELL_DIR / "sky130_fd_sc_hd__ss_100C_1v60.lib"))
    parser.add_argument("--sram-lib", default=str(SRAM_DIR / "lib" / f"{MACRO}_TT_1p8V_25C.lib"))
    parser.add_argument("--sdc", default="constraints/cce_common.sdc")
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--voltage", type=float, default=1.60, help="supply of the slow corner, V")
    parser.add_argument("--out", default="build/sram_read")
    parser.add_argument("--reuse", action="store_true", help="read the last timer run in --out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--doc", help="rewrite the generated blocks of this document")
    args = parser.parse_args()

    # Kit views
    views = [sram_view(path) for path in sorted((SRAM_DIR / "lib").glob("*.lib"))]
    models = [sram_model(path) for path in sorted((SRAM_DIR / "verilog").glob("*.v"))]
    macro_view = next((view for view in views if view["cell"] == MACRO), None)
    macro_model = next((model for model in models if model["file"] == f"{MACRO}.v"), None)
    if not macro_view or not macro_model or macro_model["delay"] is None or macro_model["hold"] is None:
        fail(f"no Liberty view or model of {MACRO} with DELAY and T_HOLD")
    for view in views:
        if (view["voltage"], view["temperature"]) != (view["file_voltage"], view["file_temperature"]):
            fail(f"{view['file']}: operating conditions differ from the file name")

    column = 1
    scale = factors(views, column, args.voltage)
    per_column = [factors(views, index, args.voltage) for index in range(3)]
    warm = cell_ratios("sky130_fd_sc_hd__tt_100C_1v80.lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")
    corner = cell_ratios("sky130_fd_sc_hd__ss_100C_1v60.lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")
    slow_warm = cell_ratios("sky130_fd_sc_hd__ss_100C_1v60.lib", "sky130_fd_sc_hd__ss_n40C_1v60.lib")
    temperature = max(ratio for _, ratio in warm)
    cells_total = max(ratio for _, ratio in corner)
    derate, hold_uncertainty = sdc_figures(args.sdc)

    # Timer
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    model_delay = macro_model["delay"]
    kit_total_inverse = scale["process"] * scale["voltage_inverse"] * temperature
    kit_total_linear = scale["process"] * scale["voltage_linear"] * temperature
    assign = [model_delay, model_delay * kit_total_inverse / derate]
    if not args.reuse:
        run_timer(args, out, assign)
    paths = capture_paths(out)
    if len(paths) != 8 * 2 * 32:
        fail(f"{len(paths)} capture paths, 512 expected")

    def worst(arc_of):
        # Slack with the path's derated Liberty arc replaced by arc_of(table value).
        slacks = [(path["slack"] + path["arc"] - arc_of(path["arc"] / derate), index) for index, path in enumerate(paths)]
        slack, index = min(slacks)
        return slack, paths[index]

    even = worst(lambda table_value: 0.0)
    even_factor = min((path["slack"] + path["arc"]) / (path["arc"] / derate) for path in paths)
    cases = [
        ("Liberty, as sign-off times it", f"table x {derate:.2f} (SDC derate)", lambda table_value: table_value * derate),
        ("Liberty x kit factors, 1/V law", f"table x {kit_total_inverse:.3f}", lambda table_value: table_value * kit_total_inverse),
        ("Liberty x kit factors, linear in V", f"table x {kit_total_linear:.3f}", lambda table_value: table_value * kit_total_linear),
        ("Liberty x cells' ss/tt ratio", f"table x {cells_total:.3f}", lambda table_value: table_value * cells_total),
        ("model as stated", f"{model_delay:.3f}", lambda table_value: model_delay),
        ("model with SDC derate", f"{model_delay * derate:.3f}", lambda table_value: model_delay * derate),
        ("model x kit factors, 1/V law", f"{model_delay * kit_total_inverse:.3f}", lambda table_value: model_delay * kit_total_inverse),
        ("model x kit factors, linear in V", f"{model_delay * kit_total_linear:.3f}", lambda table_value: model_delay * kit_total_linear),
        ("model x cells' ss/tt ratio", f"{model_delay * cells_total:.3f}", lambda table_value: model_delay * cells_total),
    ]
    results = [(name, used, *worst(arc)) for name, used, arc in cases]

    # The same cases on the timer, with assigned arcs (derated by the SDC).
    checks = []
    for value in assign:
        expected = worst(lambda table_value: value * derate)[0]
        seen = assigned_slack(out, value)
        checks.append((value, expected, seen))
        if abs(expected - seen) > 0.003:
            fail(f"assigned {value:.4f} ns: timer {seen:.4f} ns, arithmetic {expected:.4f} ns")

    # Read hold and the paths after the capture registers
    margins = hold_margins(out, paths, macro_model["hold"], hold_uncertainty)
    after = downstream(out)
    groups = {}
    for path in paths:
        flop = path["end"].rsplit("/", 1)[0]
        entry = groups.setdefault(path["group"], {"paths": [], "hold": [], "after": []})
        entry["paths"].append(path)
        entry["hold"].append(margins[path["end"]])
        if flop in after:
            entry["after"].append(after[flop][0])
    scaled_model = model_delay * kit_total_inverse

    # Report
    digest = hashlib.sha256(pathlib.Path(args.db).read_bytes()).hexdigest()[:12]
    tag = f"{pathlib.Path(args.db).name} {digest}, {pathlib.Path(args.spef).name}, {args.period:.1f} ns"
    tables = {}

    body = [(view["file"], view["corner"], f"{view['voltage']:.2f}", f"{view['temperature']:.0f}",
             f"{view['nom_temperature']:.0f}", ", ".join(f"{value:.3f}" for value in view["delay"]),
             f"{view['delay'][column] / next(v for v in views if v['cell'] == view['cell'] and v['corner'] == 'TT' and v['file_voltage'] == 1.8 and v['file_temperature'] == 25)['delay'][column]:.3f}")
            for view in views]
    tables["sram-views"] = ("Clock-to-output of the kit's SRAM views (ns, at "
                            + ", ".join(f"{load * 1000:.2f}" for load in macro_view["loads"]) + " fF)",
                            simple_table(["kit file", "corner", "V", "C", "nom. C", "clk to dout", "to own TT"], body))

    body = [("process (SS / TT, 1.8 V, 25 C)", f"{scale['process']:.3f}",
             " ".join(f"{entry['process']:.3f}" for entry in per_column)),
            (f"voltage {args.voltage:.2f} V, delay = a / V", f"{scale['voltage_inverse']:.3f}",
             " ".join(f"{entry['voltage_inverse']:.3f}" for entry in per_column)),
            (f"voltage {args.voltage:.2f} V, linear", f"{scale['voltage_linear']:.3f}",
             " ".join(f"{entry['voltage_linear']:.3f}" for entry in per_column)),
            ("temperature 0 C view / 25 C", f"{scale['cold']:.3f}", " ".join(f"{entry['cold']:.3f}" for entry in per_column)),
            ("temperature 100 C view / 25 C", f"{scale['hot']:.3f}", " ".join(f"{entry['hot']:.3f}" for entry in per_column)),
            ("temperature, cells tt 100 C / 25 C at 1.80 V", f"{temperature:.3f}", "n/a"),
            ("product, a / V law", f"{kit_total_inverse:.3f}", "n/a"),
            ("product, linear in V", f"{kit_total_linear:.3f}", "n/a"),
            ("cells, ss 100 C 1.60 V / tt 25 C 1.80 V", f"{cells_total:.3f}", "n/a")]
    tables["sram-factors"] = ("Scale factors of the clock-to-output", simple_table(["factor", "used", "per load column"], body))

    body = [(name, f"{warm_ratio:.3f}", f"{slow_ratio:.3f}", f"{corner_ratio:.3f}")
            for (name, warm_ratio), (_, slow_ratio), (_, corner_ratio) in zip(warm, slow_warm, corner)]
    tables["sram-cells"] = (f"Standard-cell delay ratios at {CELL_SLEW:.2f} ns slew and {CELL_LOAD * 1000:.0f} fF",
                            simple_table(["arc", "tt 100 C / 25 C, 1.80 V", "ss 100 C / -40 C, 1.60 V",
                                          "ss 100 C 1.60 V / tt 25 C 1.80 V"], body))

    body = [(name, used, f"{slack:+.3f}", path["end"].replace("$_DFF_P_/D", ""))
            for name, used, slack, path in results]
    body.append(("break-even, arc as timed", f"{even[0]:.3f}", "0.000", even[1]["end"].replace("$_DFF_P_/D", "")))
    body.append(("break-even, Liberty value before derate", f"{even[0] / derate:.3f}", "0.000", "n/a"))
    body.append(("break-even, factor on the Liberty table", f"{even_factor:.3f}", "0.000", "n/a"))
    body.append(("break-even, factor on the model value", f"{even[0] / model_delay:.3f}", "0.000", "n/a"))
    tables["sram-slack"] = (f"Worst read capture setup slack ({tag})",
                            simple_table(["clock-to-output", "value (ns)", "worst slack (ns)", "capture register"], body))

    body = [(f"{value:.3f}", f"{value * derate:.3f}", f"{expected:+.3f}", f"{seen:+.3f}") for value, expected, seen in checks]
    tables["sram-assigned"] = ("Assigned arcs against the arithmetic",
                               simple_table(["assigned (ns)", "timed (ns)", "arithmetic slack (ns)", "timer slack (ns)"], body))

    body = []
    for name in sorted(groups):
        entry = groups[name]
        capture = min(path["slack"] for path in entry["paths"])
        need = max(0.0, -min(path["slack"] + path["arc"] - scaled_model for path in entry["paths"]))
        hold = min(entry["hold"])
        later = min(entry["after"]) if entry["after"] else hold
        usable = max(0.0, min(hold, later))
        reach = min(path["slack"] + path["arc"] for path in entry["paths"]) + usable
        body.append((name, len(entry["paths"]), f"{capture:+.3f}", f"{need:.3f}", f"{hold:.3f}",
                     f"{later:+.3f}" if entry["after"] else "n/a", f"{usable:.3f}", f"{reach:.3f}"))
    tables["sram-groups"] = (f"Capture groups, one clock gate each ({tag})",
                             simple_table(["group", "registers", "Liberty slack (ns)",
                                           f"short at {scaled_model:.3f} ns (ns)", "read hold margin (ns)",
                                           "slack after capture (ns)", "usable delay (ns)",
                                           "break-even after delay (ns)"], body))

    for name, (caption, text) in tables.items():
        print(f"{caption}\n{text}\n")
    print(f"read hold: T_HOLD {macro_model['hold']} ns, hold uncertainty {hold_uncertainty} ns, "
          f"worst margin {min(margins.values()):.3f} ns at {min(margins, key=margins.get)}")
    print(f"OpenRAM temperature law: threshold {scale['fit_threshold']:.3f} V fits the 100 C view and predicts "
          f"{scale['cold_predicted']:.3f} for the 0 C view (listed {scale['cold']:.3f})")
    if args.doc:
        for name, (caption, text) in tables.items():
            replace_block(args.doc, name, caption, text)
        print(f"sram_read: rewrote {len(tables)} tables in {args.doc}")


if __name__ == "__main__":
    main()
