#!/usr/bin/env python3
# ============================================================================
# check_macro_hold.py   SRAM read data held past the capturing edge
# ============================================================================

# The macro drives dout after the falling edge and lets it go after the next
# rising edge, the one at which the capture register loads. Timing analysis
# launches dout from the falling edge, so its hold check cannot see this.

import argparse
import os
import pathlib
import re

import flowcheck

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"

SESSION = r"""
# Data pins of flops reached from a pin through at most eleven gates and
# buffers. Repair puts up to six inverters and buffers on a read path, so
# five levels lost the capture register of four bank 3 pins.
proc capture_ends {pin} {
    set ends {}
    set pins [list $pin]
    for {set depth 0} {$depth < 12 && [llength $pins]} {incr depth} {
        set next {}
        foreach from $pins {
            foreach load [get_pins -of_objects [get_nets -of_objects $from] -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
                    if {[get_property $load lib_pin_name] eq "D"} { lappend ends $load }
                } elseif {[get_property $cell ref_name] ne "%(macro)s"} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set pins $next
    }
    return $ends
}

set report_file [file join [pwd] %(scratch)s]
foreach macro [get_cells * -filter "ref_name == %(macro)s"] {
    set name [get_full_name $macro]
    foreach port {0 1} {
        set clock_pin [get_pins $name/clk$port]
        set macro_early [get_property $clock_pin arrival_min_rise]
        foreach dout [get_pins $name/dout$port*] {
            set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $dout] -filter "direction == input"]]
            set ends [capture_ends $dout]
            puts "DOUT [get_full_name $dout] $loads [llength $ends]"
            foreach end $ends {
                set flop [get_full_name [get_cells -of_objects $end]]
                set capture_late [get_property [get_pins $flop/CLK] arrival_max_rise]
                report_checks -path_delay min -to $end -format full -digits 4 > $report_file
                set channel [open $report_file]
                set text [read $channel]
                close $channel
                set hold ""
                regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $text -> hold
                puts "CAPTURE [string map {" " _} $name] $port [get_full_name $end] $macro_early $capture_late $hold"
            }
        }
    }
}
"""


def hold_after_rise(model, liberty):
    """The macro's least output hold after the rising edge, ns, and where it
    came from. The Liberty is read first; the simulation model next."""
    notes = []
    text = pathlib.Path(liberty).read_text()
    rising = re.findall(r"bus\s*\(\s*dout\d\s*\).*?timing_type\s*:\s*(\w+)", text, re.S)
    if rising and all(kind == "falling_edge" for kind in rising):
        notes.append("Liberty: dout has falling-edge arcs only, no hold after the rising edge")
    model_text = pathlib.Path(model).read_text()
    match = re.search(r"parameter\s+T_HOLD\s*=\s*([0-9.]+)", model_text)
    if not match:
        flowcheck.fail(f"no T_HOLD in {model}")
    # The model has no timescale of its own; the testbenches run at 1ns/1ps.
    value = float(match.group(1))
    notes.append(f"model: dout goes unknown {value} ns after the rising edge (T_HOLD, the model calls it arbitrary)")
    return value, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--out", default="build/flow/reports/macro_hold.rpt")
    parser.add_argument("--model", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A/libs.ref/sky130_sram_macros/verilog", MACRO + ".v"))
    parser.add_argument("--uncertainty", type=float, default=0.05, help="hold uncertainty of the SDC, ns")
    parser.add_argument("--extra-capture-latency", type=float, default=0.0,
                        help="added to every capture register's clock, to try the check on a bad tree")
    args = parser.parse_args()

    limit, notes = hold_after_rise(args.model, flowcheck.env("SRAM_LIB"))
    lines = [f"hold after rise used: {limit} ns"] + [f"  {note}" for note in notes]
    lines.append(f"{'corner':<7} {'captures':>8} {'worst margin':>13}  {'worst register'}")
    failed = []
    for corner in flowcheck.CORNERS:
        spef = pathlib.Path(args.spef_dir) / f"{corner}.spef"
        script = flowcheck.session_head(args.def_file, corner, "func", spef) + SESSION % {
            "macro": MACRO, "scratch": str(pathlib.Path(args.out).parent / "macro_hold" / f"{corner}.path")}
        text = flowcheck.run_timer(script, pathlib.Path(args.out).parent / "macro_hold" / f"{corner}.log")
        captures = flowcheck.records(text, "CAPTURE")
        pins = flowcheck.records(text, "DOUT")
        # A read data pin that nothing reads needs no capture register;
        # one that is read must reach one.
        uncaptured = [pin for pin, loads, ends in pins if int(loads) > 0 and int(ends) == 0]
        unread = sum(1 for _, loads, _ in pins if int(loads) == 0)
        if len(pins) != 8 * 2 * 32 or uncaptured:
            flowcheck.fail(f"{corner}: {len(pins)} read data pins, {len(uncaptured)} read but not captured "
                           f"{uncaptured[:3]}")
        worst = None
        for macro, port, end, macro_early, capture_late, hold in captures:
            if hold == "":
                flowcheck.fail(f"{corner}: no hold check at {end}")
            # Capture clock (late) less macro clock (early), plus the
            # register's hold and the hold uncertainty, must stay below the
            # time for which dout holds after the macro's rising edge.
            need = (float(capture_late) + args.extra_capture_latency - float(macro_early)
                    + float(hold) + args.uncertainty)
            margin = limit - need
            if worst is None or margin < worst[0]:
                worst = (margin, end)
        lines.append(f"{corner:<7} {len(captures):>8} {worst[0]:>13.3f}  {worst[1]} ({unread} data pins unread)")
        if worst[0] <= 0:
            failed.append(f"{corner} {worst[1]} short by {-worst[0]:.3f} ns")

    report = "\n".join(lines) + "\n"
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(report)
    print(report, end="")
    if failed:
        flowcheck.fail("; ".join(failed))
    print("PASS: SRAM read data holds past every capturing edge")


if __name__ == "__main__":
    main()
