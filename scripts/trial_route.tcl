# ============================================================================
# trial_route.tcl   global route of a floorplan trial and its figures
# ============================================================================

# Runs the route stage's global route and repair on a trial's clock tree
# database and stops there, before detailed routing. Figures go to
# reports/trial.txt; the setup paths below TRIAL_SLACK_MAX at ss go to
# reports/trial_paths.json for scripts/period_table.py.

source flow/common.tcl
source flow/level.tcl
source_settings route
source_settings spares
source flow/spares.tcl

open_stage cts
hold_spare_flops
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1
foreach {layer adjustment} $rt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set reports [file join $build_dir reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route and repair, as in the route stage
# ----------------------------------------------------------------------------

global_route -congestion_report_file [file join $reports trial_congestion.rpt]
estimate_parasitics -global_routing
set before_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set before_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
report_checks -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -corner ss \
    -slack_max $::env(TRIAL_SLACK_MAX) -format json > [file join $reports trial_paths_before.json]

global_route -start_incremental
repair_design -slew_margin $rt_slew_margin -cap_margin $rt_slew_margin
repair_timing -setup -setup_margin $rt_setup_margin
repair_timing -hold  -hold_margin  $rt_hold_margin
repair_design -slew_margin $rt_slew_margin -cap_margin $rt_slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports trial_congestion_repaired.rpt]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Half-perimeter length of the nets with a pin on a crossbar register
# (u_xbar), and of all signal nets
set xbar_lengths {}
set total_length 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    set crossbar 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match u_xbar.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} { set crossbar 1 }
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} continue
    set length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                       ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    set total_length [expr {$total_length + $length}]
    if {$crossbar} { lappend xbar_lengths $length }
}
set xbar_sum 0.0
foreach length $xbar_lengths { set xbar_sum [expr {$xbar_sum + $length}] }

set out [open [file join $reports trial.txt] w]
puts $out [format "setup_before_repair_ns %.3f" $before_setup]
puts $out [format "setup_tns_before_repair_ns %.3f" $before_tns]
puts $out [format "setup_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $out [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $out [format "hold_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $out [format "hpwl_m %.3f" [expr {$total_length / 1e6}]]
puts $out [format "crossbar_nets %d" [llength $xbar_lengths]]
puts $out [format "crossbar_longest_um %.1f" [tcl::mathfunc::max {*}$xbar_lengths]]
puts $out [format "crossbar_mean_um %.1f" [expr {$xbar_sum / [llength $xbar_lengths]}]]
close $out
report_clock_latency -clock clk -corner ss -digits 3 > [file join $reports trial_latency.rpt]
report_checks -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -corner ss \
    -slack_max $::env(TRIAL_SLACK_MAX) -format json > [file join $reports trial_paths.json]
report_design_area > [file join $reports trial_area.rpt]

write_db [file join $build_dir trial_route.odb]
write_def [file join $build_dir trial_route.def]
