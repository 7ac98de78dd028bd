# ============================================================================
# handoff_liberty.tcl   timing view of one corner, functional mode
# ============================================================================

# Only this corner's Liberty is loaded. With several corners in one
# session a view can take another corner's clock-to-output times.
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_[string toupper $corner])
read_liberty $::env(SRAM_LIB)
read_db [file join $::env(HANDOFF_LAYOUT) final.odb]
read_spef [file join $::env(HANDOFF_DIR) cce_$corner.spef]

# The view must not carry the slow library's port drivers into its arcs.
set ::clock_tree_built 1
set cce_test_free  0
set cce_no_drivers 1
read_sdc constraints/cce_func.sdc

write_timing_model -library_name cce_$corner -cell_name cce [file join $::env(HANDOFF_DIR) cce_$corner.lib]
