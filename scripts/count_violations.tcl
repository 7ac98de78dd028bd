# ============================================================================
# count_violations.tcl   failing items by class after global route
# ============================================================================

source flow/common.tcl
source flow/level.tcl
source_settings route
source_settings eco

open_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $rt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Same view as the ECO stage: setup from the inputs that both modes hold
# is not timed.
set_false_path -setup -from [get_ports $eco_held_inputs]

global_route
estimate_parasitics -global_routing

set out [open $::env(COUNT_REPORT) w]
puts $out "After global route, before repair, global-route parasitics\n"
puts $out [format "%-16s %-7s %8s %10s" class corner failing "worst ns"]
foreach corner {ss tt ff} {
    set scene [sta::find_scene $corner]
    foreach {class side} {setup max hold min} {
        set ends [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]
        set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
        puts $out [format "%-16s %-7s %8d %10.3f" $class $corner [llength $ends] $worst]
    }
}
foreach {class count} [list \
        "max slew"        [sta::max_slew_violation_count] \
        "max capacitance" [sta::max_capacitance_violation_count] \
        "max fanout"      [sta::max_fanout_violation_count]] {
    puts $out [format "%-16s %-7s %8d" $class all $count]
}
close $out
