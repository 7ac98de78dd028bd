# ============================================================================
# cce_common.sdc   clocks, port budgets and exceptions of both modes
# ============================================================================

# The mode file sets cce_mode and cce_clk_period. The flow sets
# cce_test_free to leave scan_en free in the functional mode, so that shift
# paths get hold repair, and cce_no_drivers for the hand-off views.
if {![info exists cce_test_free]}  { set cce_test_free 0 }
if {![info exists cce_no_drivers]} { set cce_no_drivers 0 }
set ring_period 50.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period $cce_clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period    [get_ports ring_clk]

# Forwarded ring clock, timed at its output port.
create_generated_clock -name ring_clk_out -source [get_ports ring_clk] \
    -divide_by 1 [get_ports ring_clk_out]

set_clock_uncertainty -setup 0.40 [get_clocks {clk ring_clk ring_clk_out}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk ring_clk ring_clk_out}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk ring_clk ring_clk_out}]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Static in each mode: functional with scan_en = test_mode = 0, shift with
# both at 1, which enables every clock gate and bypasses the reset
# synchronizers.
if {$cce_mode eq "func"} {
    if {!$cce_test_free} {
        # Functional mode: scan is off.
        set_case_analysis 0 [get_ports scan_en]
    }
    # Functional mode: the reset synchronizers are in use.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Shift mode: the tester holds scan_en high for the whole shift.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: the tester holds test_mode high for the whole test.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: the tester holds both resets released. With the
    # synchronizers bypassed, rst_n would otherwise reach the ring node's
    # core-ready synchronizer as unclocked data.
    set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

if {!$cce_no_drivers} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk]
set ring_ref [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Sample link (south edge)
# ----------------------------------------------------------------------------

set samp_in [get_ports {samp_valid samp_last samp_data[*]}]
set_input_delay  {*}$core_ref -max 5.0 $samp_in
set_input_delay  {*}$core_ref -min 0.0 $samp_in
set_output_delay {*}$core_ref -max 5.0 [get_ports samp_ready]
set_output_delay {*}$core_ref -min 0.0 [get_ports samp_ready]

# ----------------------------------------------------------------------------
# Compression link (north edge)
# ----------------------------------------------------------------------------

set cmp_out [get_ports {cmp_valid cmp_last cmp_data[*]}]
set_output_delay {*}$core_ref -max 5.6 $cmp_out
set_output_delay {*}$core_ref -min 0.0 $cmp_out
set_input_delay  {*}$core_ref -max 5.6 [get_ports cmp_ready]
set_input_delay  {*}$core_ref -min 0.0 [get_ports cmp_ready]

# ----------------------------------------------------------------------------
# Register ring (west in, east out)
# ----------------------------------------------------------------------------

set ring_in [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay -clock ring_clk -max 20.0 $ring_in
set_input_delay -clock ring_clk -min 0.0  $ring_in

set ring_out [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay -clock ring_clk_out -max 20.0 $ring_out
set_output_delay -clock ring_clk_out -min 0.0  $ring_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 6 shift on clk and chain 7 on ring_clk, each port at 40% of
# its clock's period.
set core_scan [expr {0.4 * $cce_clk_period}]
set ring_scan [expr {0.4 * $ring_period}]

set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_ref -max $core_scan $scan_core_in
set_input_delay  {*}$core_ref -min 0.0        $scan_core_in
set_output_delay {*}$core_ref -max $core_scan $scan_core_out
set_output_delay {*}$core_ref -min 0.0        $scan_core_out

set_input_delay  {*}$ring_ref -max $ring_scan [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_ref -min 0.0        [get_ports {scan_in[7]}]
set_output_delay {*}$ring_ref -max $ring_scan [get_ports {scan_out[7]}]
set_output_delay {*}$ring_ref -min 0.0        [get_ports {scan_out[7]}]

set test_ports [get_ports {scan_en test_mode}]
set_input_delay {*}$core_ref -max $core_scan $test_ports
set_input_delay {*}$core_ref -min 0.0        $test_ports

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through the core reset
# synchronizer. The bound keeps its assertion within one core period of
# the pin; hold does not apply to an asynchronous input.
set_max_delay $cce_clk_period -from [get_ports rst_n]
# Asynchronous input, no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is the same for the ring node, within one ring period.
set_max_delay $ring_period -from [get_ports ring_rst_n]
# Asynchronous input, no hold relation to any clock.
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# Register accesses cross by a four-phase request and acknowledge through
# two-flop synchronizers, with address, data and read data held stable
# until the synchronized edge. One core period bounds the skew between the
# held bits, well inside the two destination cycles of the synchronizer.
set_max_delay $cce_clk_period -ignore_clock_latency \
    -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous crossing, no hold relation between the clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge and read data back to the ring node, as above.
set_max_delay $cce_clk_period -ignore_clock_latency \
    -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous crossing, no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [get_clocks {clk ring_clk ring_clk_out}]
