# ============================================================================
# synth_patch.tcl   gatesyn script for an ECO patch on spare kinds
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Kit, spare kinds only
# ----------------------------------------------------------------------------

read_liberty $::env(LIB_SS)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)

# Every cell is barred but the masters of the base's spare gates, so that
# each patch cell has a spare to land on.
set_dont_use -quiet [get_lib_cells *]
unset_dont_use $::env(PATCH_CELLS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_RTL)
link_design $::env(PATCH_TOP)

# Ports are nets of the base layout: no port buffers.
set_port_buffer -none
read_sdc $::env(PATCH_SDC)

# ----------------------------------------------------------------------------
# Build and report
# ----------------------------------------------------------------------------

# Fewest cells by default, since each one takes a spare
set goal area
if {[info exists ::env(PATCH_GOAL)]} { set goal $::env(PATCH_GOAL) }
synthesize -effort high -goal $goal
write_netlist -flat $::env(PATCH_NETLIST)

report_results
report_cell_usage -flat
report_checks -path_count 5
