#!/usr/bin/env python3
# ============================================================================
# check_placed.py   constraints, macros and supplies of the placed design
# ============================================================================

import argparse
import pathlib

import flowcheck

SESSION = r"""
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [expr {round(0.005 * $dbu)}]

# Endpoints and clocks
puts SETUP_BEGIN
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
puts SETUP_END

# Output ports that carry a generated clock
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach pin [get_property $clock sources] {
        if {[get_ports -quiet [get_full_name $pin]] ne ""} { puts "FORWARDED [get_full_name $pin]" }
    }
}

# Macros: fixed, on the grid, inside the core, unrotated, apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "off grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside core"
    }
    if {[$inst getOrient] ni {R0 MX}} { lappend problems "orientation [$inst getOrient]" }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend problems "overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts "MACRO [string map {" " _} $name] [expr {[llength $problems] ? [join $problems ,] : "ok"}]"
}

# Supplies: every supply pin on VDD or VSS, both nets with wires and pins
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr open
            if {$open <= 5} { puts "SUPPLY_OPEN [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
puts "SUPPLY_OPEN_COUNT $open"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    puts "SUPPLY_NET $name [expr {$net eq "NULL" ? 0 : [llength [$net getSWires]]}] [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]"
    if {[catch {check_power_grid -net $name} message]} { puts "SUPPLY_GRID $name fail [string map {\n " "} $message]" } else { puts "SUPPLY_GRID $name ok" }
}
"""


def forwarded_ports_off(findings, forwarded):
    """Drops forwarded clock ports from check_setup's unconstrained
    endpoints. Such a port has no output delay of its own: it is timed as
    the source of its generated clock, and the data counts from it."""
    kept, group = [], []
    for line in findings + ["Warning: end"]:
        if line.startswith("Warning:"):
            if group and (len(group) == 1 or any(item.strip() not in forwarded for item in group[1:])):
                members = [item for item in group[1:] if item.strip() not in forwarded]
                kept += ([group[0]] + members) if len(group) > 1 else group
            group = [line]
        else:
            group.append(line)
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", default="build/flow/reports/placed_check.rpt")
    args = parser.parse_args()

    failed = []
    lines = []
    for mode in flowcheck.MODES:
        script = flowcheck.session_head(args.def_file, "ss", None) + "set ::clock_tree_built 0\n" \
            + f"read_sdc {flowcheck.MODES[mode]}\nputs SDC_READ\n" + SESSION
        text = flowcheck.run_timer(script, pathlib.Path(args.out).parent / "placed" / f"{mode}.log")
        head = text.split("SDC_READ")[0]
        unmatched = [line for line in head.splitlines()
                     if "not found" in line or "matches nothing" in line or "no objects" in line.lower()]
        lines.append(f"{mode}: constraints matching nothing: {len(unmatched)}")
        lines += [f"    {line}" for line in unmatched[:10]]
        if unmatched:
            failed.append(f"{mode} constraints")

        setup = [line for line in text.split("SETUP_BEGIN")[1].split("SETUP_END")[0].splitlines() if line.strip()]
        forwarded = {record[0] for record in flowcheck.records(text, "FORWARDED")}
        setup = forwarded_ports_off(setup, forwarded)
        if forwarded:
            lines.append(f"{mode}: forwarded clock ports, timed as clocks: {' '.join(sorted(forwarded))}")
        lines.append(f"{mode}: check_setup findings: {len(setup)}")
        lines += [f"    {line}" for line in setup[:20]]
        if setup:
            failed.append(f"{mode} unconstrained or unclocked")

        macros = flowcheck.records(text, "MACRO")
        bad = [m for m in macros if m[1] != "ok"]
        lines.append(f"{mode}: macros {len(macros)}, illegal {len(bad)}")
        lines += [f"    {' '.join(m)}" for m in bad]
        if bad or len(macros) != 8:
            failed.append(f"{mode} macros")

        count = int(flowcheck.records(text, "SUPPLY_OPEN_COUNT")[0][0])
        nets = flowcheck.records(text, "SUPPLY_NET")
        grids = flowcheck.records(text, "SUPPLY_GRID")
        lines.append(f"{mode}: unconnected supply pins {count}; nets {nets}; grid {[' '.join(g[:2]) for g in grids]}")
        if count or any(int(swires) == 0 or int(bterms) == 0 for _, swires, bterms in nets) \
                or any(g[1] != "ok" for g in grids):
            failed.append(f"{mode} supplies")

    report = "\n".join(lines) + "\n"
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(report)
    print(report, end="")
    if failed:
        flowcheck.fail(", ".join(failed))
    print("PASS: constraints, macros and supplies of the placed design")


if __name__ == "__main__":
    main()
