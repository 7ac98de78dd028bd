# ============================================================================
# handoff_views.tcl   abstract LEF and netlists of the final layout
# ============================================================================

source flow/level.tcl
source_settings common
source_settings floorplan
source_settings route
set_thread_count $::env(THREADS)
set out $::env(HANDOFF_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_TT)
read_liberty $::env(SRAM_LIB)
read_db [file join $::env(HANDOFF_LAYOUT) final.odb]

write_abstract_lef -bloat_occupied_layers [file join $out cce.lef]

# Gate netlist without the cells that have no logic, and the whole
# netlist with supplies for LVS. Diodes stay in both, since they sit on
# signal nets that the SPEF names.
write_verilog -remove_cells [concat $rt_fill_masters $fp_tap_master] [file join $out cce.v]
write_verilog -include_pwr_gnd [file join $out cce_lvs.v]
