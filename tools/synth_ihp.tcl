# ============================================================================
# synth_ihp.tcl   gatesyn script for the IHP reference netlist
# ============================================================================

set_thread_count $::env(THREADS)
set out $::env(IHP_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# The standard cells set the time unit; the macro's view comes last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# ----------------------------------------------------------------------------
# Wires and layout estimate
# ----------------------------------------------------------------------------

# No IHP layout follows, so synthesis builds the buffer trees of wide nets
# and sizes their drivers itself, with the wire values of the IHP platform.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_layout_estimate -no_port_buffers -figures {pin_trees 4 hand_over 0}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep the names, count and polarity of the RTL, so that the
# netlist pairs with the RTL register by register in both comparisons.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Revision bits: one tie cell each, as in the sky130 netlist
set_keep_hierarchy -in_place cce_revision_bit
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_rtl -top cce {*}$::env(RTL_FILES)
link_design cce

# Clock gates stay as instantiated, enabled or not.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(IHP_SDC)

# Clocks stay ideal, as in the reference's static timing. Without a given
# latency, synthesis credits input ports with an estimated clock tree, and
# cmp_ready into the skid count got 1.25 ns that the timing does not give.
set_clock_latency 0 [all_clocks]

# Synthesis aims at zero slack against its own wire estimate. A late
# derate 5% above the constraints' leaves room for the library's 1k wire
# load model, which times some register paths later than that estimate.
set_timing_derate -late 1.10 -cell_delay

# ----------------------------------------------------------------------------
# Build and report
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist -flat -paths $out/cce_ihp.v

report_results
report_estimate -path_count 2
report_design_area
report_cell_usage -flat
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_count 5
