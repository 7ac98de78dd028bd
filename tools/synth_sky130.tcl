# ============================================================================
# synth_sky130.tcl   gatesyn script for the flat sky130 netlist
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# The slow corner sets the time unit; the macro's run-time view comes last.
read_liberty $::env(LIB_SS)
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
read_lef -library $::env(SRAM_LEF)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep the names and count of the RTL, so that the sign-off
# comparison of netlist and RTL pairs them one to one.
set_register_policy keep
set_keep_registers

read_rtl -top cce {*}$::env(RTL_FILES)
link_design cce

# Clock gates stay as instantiated, enabled or not.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set cce_test_free 1
read_sdc -read_dir /opt/signoff $::env(SDC)

# ----------------------------------------------------------------------------
# Build and report
# ----------------------------------------------------------------------------

# Inner stages guide the equivalence checker and leave the netlist as it is.
set stages {}
if {[info exists ::env(SYNTH_STAGES)]} { set stages [list -stages $::env(SYNTH_STAGES)] }
synthesize -effort $::env(SYNTH_EFFORT) {*}$stages
write_netlist -flat $::env(SYNTH_NETLIST)

report_results
report_cell_usage -flat
report_checks -path_count 5
