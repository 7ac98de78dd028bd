# ============================================================================
# final.tcl   ECO database, DEF, netlist and extracted parasitics
# ============================================================================

source flow/metal/common.tcl
source flow/level.tcl
source_settings floorplan
source_settings spares
source flow/spares.tcl

read_kit
read_def [file join $metal_dir route.def]
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spares left
# ----------------------------------------------------------------------------

# DEF carries no dont_touch, so the holds of the base are set again: every
# spare, its tie nets and the revision ties. Spares that the ECO used are
# named by the plan and by the route's diodes and are left out of the tie
# check; all the others must be as placed and tied.
set used [dict create]
set in [open [file join $metal_dir map plan.tsv]]
foreach line [split [read $in] \n] {
    lassign [split $line \t] action inst_name
    if {$action eq "connect" && [string match spare_c* $inst_name]} { dict set used $inst_name 1 }
}
close $in
set in [open [file join $metal_dir diodes.txt]]
foreach line [split [string trim [read $in]] \n] { if {$line ne ""} { dict set used [lindex $line 0] 1 } }
close $in

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_c* $name] || [string match $spare_revision_pattern $name]} { $inst setDoNotTouch 1 }
}
check_spares [file join $metal_base spares.txt] $used
set out [open [file join $metal_dir used_spares.txt] w]
foreach name [lsort [dict keys $used]] { puts $out $name }
close $out
utl::report "metal: [dict size $used] spares used"

check_placement
write_db      [file join $build_dir final.odb]
write_def     [file join $build_dir final.def]
write_verilog -remove_cells [concat $rt_fill_masters $fp_tap_master] [file join $build_dir final.v]

# Parasitics by sign-off's extractor and rules, one process a corner
extract_corners [file join $build_dir spef]
