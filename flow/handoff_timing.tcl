# ============================================================================
# handoff_timing.tcl   worst slack of one mode and corner from the views
# ============================================================================

# Only the hand-off's netlist, SPEF and SDC are read, with the kit's
# Liberty of this one corner.
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views  $::env(HANDOFF_DIR)

read_liberty $::env(LIB_[string toupper $corner])
read_liberty $::env(SRAM_LIB)
read_verilog [file join $views cce.v]
link_design cce
read_spef [file join $views cce_$corner.spef]
read_sdc [file join $views cce_$mode.sdc]

set result [file join $::env(HANDOFF_CHECK_DIR) ${mode}_$corner.rpt]
report_parasitic_annotation > $result
report_worst_slack -max -digits 4 >> $result
report_worst_slack -min -digits 4 >> $result
report_tns -digits 4 >> $result

# Forwarded ring clock and ring output data, for the datasheet
foreach port [get_ports {ring_clk_out ring_out_frame ring_out_data[*]}] {
    set handle [open $result a]
    puts $handle "arrival [get_full_name $port]"
    close $handle
    sta::redirect_file_append_begin $result
    report_arrival -digits 4 $port
    sta::redirect_file_end
}
