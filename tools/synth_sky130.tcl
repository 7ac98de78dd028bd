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

# Revision bits: a tie cell of their own each and no buffer behind it, so
# that metal alone can flip a bit. Built in place, because a module built
# apart (-ports) took the whole design to a coarser timing estimate and a
# 2.65 ns miss. Per-port ties also give each scan_out bit its own tie cell,
# which the scan stitch of the floorplan removes.
set_keep_hierarchy -in_place cce_revision_bit
set_tie_cells -per_port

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
write_netlist -flat -paths $::env(SYNTH_NETLIST)

report_results
report_cell_usage -flat
report_checks -path_count 5
