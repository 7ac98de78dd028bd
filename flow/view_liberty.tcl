# ============================================================================
# view_liberty.tcl   Liberty timing view of one corner
# ============================================================================

# One corner per session: with several loaded, a view can take another
# corner's clock-to-output times.
source flow/level.tcl
source_settings common
set build_dir $::env(FLOW_BUILD)
set corner    $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_[string toupper $corner])
read_liberty $::env(SRAM_LIB)
read_db [file join $build_dir final.odb]

# The views carry no port drivers of their own.
set ::clock_tree_built 1
set cce_test_free  0
set cce_no_drivers 1
read_sdc $::env(FLOW_SDC)
read_spef [file join $build_dir spef $corner.spef]

write_timing_model -library_name cce_$corner -cell_name cce [file join $build_dir views cce_$corner.lib]
