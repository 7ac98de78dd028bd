#!/usr/bin/env python3
# ============================================================================
# check_clocks.py   insertion, skew and clock-tree slew on the final layout
# ============================================================================

import argparse
import pathlib

import flowcheck

# Every register and macro clock pin of each clock, and every pin of the
# clock tree found by walking it from its port, with arrivals and slews.
SESSION = r"""
proc clock_cell {inst} {
    set cell [get_property $inst ref_name]
    expr {[string match *clkbuf* $cell] || [string match *clkinv* $cell] || [string match *clkdlybuf* $cell]
          || [string match *sdlclkp* $cell] || [string match *__buf_* $cell] || [string match *__inv_* $cell]
          || [string match *bufinv* $cell]}
}

proc late_gate {inst} {
    foreach pattern $::late_gates {
        if {[string match $pattern [get_full_name $inst]]} { return 1 }
    }
    return 0
}

foreach port {clk ring_clk} {
    set nets [list [list [get_nets $port] 0]]
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach item $nets {
            lassign $item net late
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set inst [get_cells -of_objects $pin]
                set name [get_full_name $pin]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                puts "SLEW $port $name [get_property $pin slew_max]"
                if {[clock_cell $inst]} {
                    set below [expr {$late || [late_gate $inst]}]
                    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
                        puts "SLEW $port [get_full_name $out] [get_property $out slew_max]"
                        lappend next [list [get_nets -of_objects $out] $below]
                    }
                } elseif {![string match *diode* [get_property $inst ref_name]]} {
                    # Antenna diodes on a clock net are loads, not sinks.
                    puts "SINK $port $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $late"
                }
            }
        }
        set nets $next
    }
}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--out", default="build/flow/reports/clocks.rpt")
    parser.add_argument("--max-insertion", type=float, default=3.5)
    parser.add_argument("--max-skew", type=float, default=0.6)
    parser.add_argument("--late-gates", nargs="*", default=[],
                        help="clock gates whose branches are balanced later than the rest on purpose (patterns)")
    parser.add_argument("--late-offset", type=float, default=0.0, help="their planned lateness, ns")
    args = parser.parse_args()

    slew_limit = flowcheck.sdc_clock_slew_limit()
    lines = [f"{'mode':<6} {'corner':<6} {'clock':<9} {'sinks':>6} {'insertion':>10} {'skew':>7} "
             f"{'spread':>7} {'slew':>7}  result"]
    failed = []
    late_counts = {}
    for mode in flowcheck.MODES:
        for corner in flowcheck.CORNERS:
            spef = pathlib.Path(args.spef_dir) / f"{corner}.spef"
            script = (flowcheck.session_head(args.def_file, corner, mode, spef)
                      + "set ::late_gates {" + " ".join(args.late_gates) + "}\n" + SESSION)
            text = flowcheck.run_timer(script, pathlib.Path(args.out).parent / "clocks" / f"{mode}_{corner}.log")
            for clock in ("clk", "ring_clk"):
                sinks = [(float(early), float(late), flag == "1")
                         for port, _, early, late, flag in flowcheck.records(text, "SINK") if port == clock]
                slews = [float(slew) for port, _, slew in flowcheck.records(text, "SLEW") if port == clock]
                if not sinks:
                    flowcheck.fail(f"{mode} {corner}: no clock pins found on {clock}")
                # Skew is taken between arrivals midway between early and
                # late, as the budgets count them. A sink behind a late gate
                # may lie up to the planned lateness after the others: it
                # counts less that lateness at the late end of the skew and
                # as it is at the early end. The spread takes every sink as
                # it is. Insertion is the latest arrival.
                middle = [(early + late) / 2 for early, late, _ in sinks]
                planned = [(early + late) / 2 - (args.late_offset if behind else 0.0) for early, late, behind in sinks]
                late_counts[clock] = sum(1 for _, _, behind in sinks if behind)
                insertion = max(late for _, late, _ in sinks)
                skew = max(planned) - min(middle)
                spread = max(middle) - min(middle)
                slew = max(slews)
                bad = []
                if insertion > args.max_insertion:
                    bad.append("insertion")
                if skew > args.max_skew:
                    bad.append("skew")
                if slew_limit is not None and slew > slew_limit:
                    bad.append("slew")
                result = "pass" if not bad else "FAIL " + ",".join(bad)
                if bad:
                    failed.append(f"{mode} {corner} {clock}: {', '.join(bad)}")
                lines.append(f"{mode:<6} {corner:<6} {clock:<9} {len(sinks):>6} {insertion:>10.3f} {skew:>7.3f} "
                             f"{spread:>7.3f} {slew:>7.3f}  {result}")

    report = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(report)
    print(report, end="")
    print(f"limits: insertion {args.max_insertion} ns, skew {args.max_skew} ns, clock-tree slew {slew_limit} ns")
    if args.late_gates:
        print(f"skew: up to {args.late_offset} ns planned after the rest at the {late_counts.get('clk', 0)} clock pins "
              f"behind {' '.join(args.late_gates)}; spread: every pin as it is")
    if failed:
        flowcheck.fail("; ".join(failed))
    print("PASS: clock insertion, skew and slew")


if __name__ == "__main__":
    main()
