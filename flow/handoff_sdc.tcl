# ============================================================================
# handoff_sdc.tcl   constraints of one mode, resolved on the final layout
# ============================================================================

# The port budgets refer to the register nearest the tree's mean latency,
# which the constraints find from the propagated tree. With all three
# corners loaded that is one register for every corner.
set mode $::env(HANDOFF_MODE)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
define_corners ss tt ff
foreach corner {ss tt ff} {
    read_liberty -corner $corner $::env(LIB_[string toupper $corner])
    read_liberty -corner $corner $::env(SRAM_LIB)
}
read_verilog [file join $::env(HANDOFF_DIR) cce.v]
link_design cce
foreach corner {ss tt ff} {
    read_spef -corner $corner [file join $::env(HANDOFF_DIR) cce_$corner.spef]
}

set ::clock_tree_built 1
set cce_test_free 0
read_sdc constraints/cce_$mode.sdc

# write_sdc names the first corner's library in every set_driving_cell,
# which would drive the fast corner's inputs with slow slews. The name is
# dropped, so that each corner takes the buf_4 of its own library.
set sdc [file join $::env(HANDOFF_DIR) cce_$mode.sdc]
write_sdc -no_timestamp $sdc
set handle [open $sdc]
set text [read $handle]
close $handle
regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle
