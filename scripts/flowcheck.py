# ============================================================================
# flowcheck.py   timer sessions shared by the flow's own checks
# ============================================================================

import os
import pathlib
import re
import shutil
import subprocess
import sys

CORNERS = {
    "ss": "LIB_SS",
    "tt": "LIB_TT",
    "ff": "LIB_FF",
}
MODES = {
    "func": "constraints/cce_func.sdc",
    "shift": "constraints/cce_shift.sdc",
}


def env(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set; run the check through make")
    return value


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def session_head(def_file, corner=None, mode=None, spef=None):
    """Tcl that reads the kit, the layout and, if given, one corner's
    Liberty, one mode's constraints and one corner's parasitics."""
    lines = [
        f"read_lef {env('TECH_LEF')}",
        f"read_lef {env('CELL_LEF')}",
        f"read_lef {env('SRAM_LEF')}",
    ]
    if corner:
        lines.append(f"read_liberty {env(CORNERS[corner])}")
        lines.append(f"read_liberty {env('SRAM_LIB')}")
    lines.append(f"read_def {def_file}")
    if mode:
        lines.append("set ::clock_tree_built 1")
        lines.append(f"read_sdc {MODES[mode]}")
    if spef:
        lines.append(f"read_spef {spef}")
    return "\n".join(lines) + "\n"


def run_timer(script, log, timeout=1800):
    """Runs a Tcl script in the open timer and returns its output. A
    missing tool, a crash or a time-out fails the check."""
    tool = shutil.which("openroad")
    if tool is None:
        fail("openroad is not on PATH")
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    tcl = log.with_suffix(".tcl")
    tcl.write_text(script)
    try:
        result = subprocess.run([tool, "-exit", "-no_splash", "-threads", os.environ.get("THREADS", "8"), str(tcl)],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"timer session {tcl} ran past {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"timer session {tcl} ended with {result.returncode}; see {log}")
    return result.stdout


def records(text, tag):
    """Lines 'TAG field ...' of a timer session, split."""
    found = []
    for line in text.splitlines():
        if line.startswith(tag + " "):
            found.append(line.split()[1:])
    return found


def sdc_clock_slew_limit(path="constraints/cce_common.sdc"):
    text = pathlib.Path(path).read_text()
    match = re.search(r"set_max_transition\s+([0-9.]+)\s+-clock_path", text)
    return float(match.group(1)) if match else None
