# ============================================================================
# route.tcl   global route, repair, antennas, fill and detailed route
# ============================================================================

source flow/common.tcl
source flow/level.tcl
source_settings route
source_settings spares
source flow/spares.tcl
hook route_start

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

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

global_route -congestion_report_file [file join $build_dir reports congestion.rpt]
estimate_parasitics -global_routing
report_stage global_route

# Slew is repaired again after hold repair, whose buffers sit on long nets
# and slowed their own inputs past the limit at the slow corner.
global_route -start_incremental
repair_design -slew_margin $rt_slew_margin -cap_margin $rt_slew_margin
repair_timing -setup -setup_margin $rt_setup_margin
repair_timing -hold  -hold_margin  $rt_hold_margin
repair_design -slew_margin $rt_slew_margin -cap_margin $rt_slew_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_antennas $rt_diode_master -iterations 5 -ratio_margin $rt_antenna_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

# Fill takes no padding: only logic cells break the tie cell's spacing.
set_placement_padding -masters $tie_master -left 0 -right 0
filler_placement $rt_fill_masters
global_connect
check_placement -verbose

detailed_route -output_drc [file join $build_dir reports route_drc.rpt] -verbose 0
check_antennas -report_file [file join $build_dir reports antenna.rpt]

estimate_parasitics -global_routing
report_stage route
hook route_end
save_stage route
