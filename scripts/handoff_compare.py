#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py   read-back slack against the sign-off's figures
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

import handoff_manifest

CHECKS = [("func", "ss", "setup", "max"), ("func", "ff", "hold", "min"),
          ("shift", "ss", "setup", "max"), ("shift", "ff", "hold", "min")]


def read_session(check, mode, corner):
    """Worst slacks and unannotated drivers of one timer session."""
    log = check / f"{mode}_{corner}.log"
    report = check / f"{mode}_{corner}.rpt"
    if not log.is_file() or not report.is_file():
        return None, f"{mode} {corner}: no report, the session did not finish"
    errors = [line for line in log.read_text().splitlines() if "[ERROR" in line or line.startswith("Error")]
    if errors:
        return None, f"{mode} {corner}: {errors[0]}"
    text = report.read_text()
    found = {kind: float(value) for kind, value in re.findall(r"worst slack (max|min) (\S+)", text)}
    drivers = re.search(r"Found (\d+) unannotated drivers", text)
    if len(found) != 2 or not drivers:
        return None, f"{mode} {corner}: the report lacks worst slack or annotation lines"
    found["unannotated"] = int(drivers.group(1))
    return found, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    check = pathlib.Path(arguments.check)
    handoff_manifest.same_layout(arguments.report, arguments.layout)
    figures = json.loads(pathlib.Path(arguments.report).read_text())["figures"]

    failures = []
    load = check / "load.log"
    if not load.is_file():
        failures.append("the LEF and Liberty load session left no log")
    else:
        failures += [f"load: {line}" for line in load.read_text().splitlines()
                     if "[ERROR" in line or line.startswith("Error")]

    lines = [f"{'mode':<6} {'corner':<7} {'check':<6} {'read-back':>10} {'sign-off':>10} {'difference':>11}  result"]
    unannotated = set()
    for mode, corner, kind, side in CHECKS:
        session, problem = read_session(check, mode, corner)
        key = f"{kind}_slack_{mode}_{handoff_manifest.CORNERS[corner]}_ns"
        if session is None:
            failures.append(problem)
            lines.append(f"{mode:<6} {corner:<7} {kind:<6} {'-':>10} {'-':>10} {'-':>11}  FAIL")
            continue
        if key not in figures:
            failures.append(f"{mode} {corner}: the sign-off report has no {key}")
            continue
        ours, theirs = session[side], figures[key]
        difference = ours - theirs
        result = "pass" if abs(difference) <= arguments.tolerance else "FAIL"
        if result == "FAIL":
            failures.append(f"{mode} {corner} {kind}: {ours:.4f} ns against {theirs:.4f} ns")
        unannotated.add(session["unannotated"])
        lines.append(f"{mode:<6} {corner:<7} {kind:<6} {ours:>10.4f} {theirs:>10.4f} {difference:>+11.4f}  {result}")
    if len(unannotated) > 1:
        failures.append(f"the SPEF files leave different numbers of drivers unannotated: {sorted(unannotated)}")

    lines += ["", f"tolerance {arguments.tolerance:.3f} ns, sign-off report {arguments.report}",
              f"unannotated drivers in each session: {', '.join(map(str, sorted(unannotated))) or '-'}"]
    lines += [f"FAIL  {failure}" for failure in failures]
    lines.append(f"READBACK {'FAIL' if failures else 'PASS'}  {len(CHECKS)} slack figures, "
                 f"{len(failures)} failures")
    text = "\n".join(lines) + "\n"
    pathlib.Path(arguments.out).write_text(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
