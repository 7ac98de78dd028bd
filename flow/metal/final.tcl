# ============================================================================
# final.tcl   trial database, DEF, netlist and extracted parasitics
# ============================================================================

# The main flow's final stage also checks that every spare is unused and
# tied, which a used spare breaks; the files are written here alike.
source flow/trial/common.tcl
source flow/settings/floorplan.tcl

read_kit
read_db [file join $trial_dir route.odb]
set ::clock_tree_built 1
read_constraints

set flow_dir [file join $trial_dir flow]
check_placement
write_db      [file join $flow_dir final.odb]
write_def     [file join $flow_dir final.def]
write_verilog -remove_cells [concat $rt_fill_masters $fp_tap_master] [file join $flow_dir final.v]

# Parasitics by sign-off's extractor and rules, one process a corner
extract_corners [file join $flow_dir spef]
