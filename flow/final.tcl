# ============================================================================
# final.tcl   final database, DEF, netlist and extracted parasitics
# ============================================================================

source flow/common.tcl
source flow/level.tcl
source_settings floorplan
source_settings route
source_settings spares
source flow/spares.tcl
hook final_start

open_stage eco
set ::clock_tree_built 1
read_constraints

# Every spare as placed, held and tied
check_spares [file join $build_dir spares.txt]

check_placement
write_db      [file join $build_dir final.odb]
write_def     [file join $build_dir final.def]
write_verilog -remove_cells [concat $rt_fill_masters $fp_tap_master] [file join $build_dir final.v]

# Parasitics by sign-off's extractor and rules, one process a corner
extract_corners [file join $build_dir spef]

hook final_end
