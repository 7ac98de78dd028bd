# ============================================================================
# clock_sinks.tcl   clock latency at every sink and the clock nets
# ============================================================================

source flow/reports/load.tcl

set layout [report_setting REPORT_LAYOUT]
set corner [report_setting REPORT_CORNER ss]
set mode   [report_setting REPORT_MODE func]
set out    [report_setting REPORT_OUT]

load_layout $layout $corner $mode
file mkdir $out
set rows [open [file join $out clock_${mode}_$corner.tsv] w]
tsv $rows layout [file normalize $layout] $mode $corner

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Clock pins of flops, latches and the SRAMs, with the late and early
# arrival of the rising clock edge and the net on the pin. A pin that no
# clock reaches is kept with its clock as "-".
foreach pin [all_registers -clock_pins] {
    set net [$pin net]
    set net_name [expr {$net eq "NULL" || $net eq "" ? "-" : [[sta::sta_to_db_net $net] getName]}]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks]} {
        tsv $rows sink [get_full_name $pin] - - - $net_name
        continue
    }
    tsv $rows sink [get_full_name $pin] [join [lsort $clocks] ,] \
        [format %.4f [get_property $pin arrival_max_rise]] [format %.4f [get_property $pin arrival_min_rise]] \
        $net_name
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# A net is a clock net when the timer has its driver in a clock network.
# The layout's CLOCK net type is not used, since the tree builder leaves
# the nets of clock gates and of most tree buffers as SIGNAL.
foreach net [[ord::get_db_block] getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [sta::db_to_sta_pin $iterm]; break }
    }
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver [sta::find_pin [$bterm getName]]; break }
        }
    }
    if {$driver eq "" || $driver eq "NULL" || ![sta::is_clock $driver]} continue
    tsv $rows clock_net [$net getName] [$net getSigType] [llength [$net getITerms]] [format %.1f [net_length $net]]
}

close $rows
