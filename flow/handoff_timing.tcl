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
