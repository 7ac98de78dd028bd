# ============================================================================
# views.tcl   abstract LEF, netlist and constraints for hand-off
# ============================================================================

source flow/common.tcl
source flow/level.tcl
source_settings floorplan
source_settings route
hook views_start

open_stage final
set ::clock_tree_built 1
read_constraints

set views [file join $build_dir views]
file mkdir $views
write_abstract_lef -bloat_occupied_layers [file join $views cce.lef]
write_verilog -remove_cells [concat $rt_fill_masters $fp_tap_master] [file join $views cce.v]
write_sdc [file join $views cce.sdc]
foreach corner {ss tt ff} {
    file copy -force [file join $build_dir spef $corner.spef] [file join $views cce_$corner.spef]
}

hook views_end
