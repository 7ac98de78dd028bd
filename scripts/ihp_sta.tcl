# ============================================================================
# ihp_sta.tcl   static timing of the IHP reference netlist
# ============================================================================

set out $::env(IHP_STA_OUT)

read_liberty $::env(IHP_STD_LIB)
read_liberty $::env(IHP_SRAM_LIB)
read_verilog $::env(IHP_NETLIST)
link_design cce

# No clock tree is built, so the clocks stay ideal.
read_sdc $::env(IHP_SDC)

# ----------------------------------------------------------------------------
# Wire model
# ----------------------------------------------------------------------------

# An unplaced netlist has no wire parasitics. IHP_WIRE=none times the pin
# loads alone; any other value names a wire load model of the library.
set wire_model $::env(IHP_WIRE)
if {$wire_model ne "none"} {
    set_wire_load_mode top
    set_wire_load_model -name $wire_model
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Asynchronous reset nets reach layout unbuffered, so the recovery checks
# of the asynchronous group and the reset paths into the ring domain are
# reported apart from the data paths.
report_worst_slack -max -digits 3 > $out/summary.txt
report_tns -digits 3 >> $out/summary.txt
report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> $out/summary.txt

report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 > $out/clk_paths.txt
report_checks -path_delay max -path_group clk -group_path_count 500 -format end -digits 3 \
    > $out/clk_ends.txt
report_checks -path_delay max -path_group asynchronous -group_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 > $out/reset_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    > $out/design_rules.txt

puts "wire model: $wire_model"
report_worst_slack -max -digits 3
report_checks -path_delay max -group_path_count 1 -format end -digits 3
