# ============================================================================
# route.tcl   routing settings
# ============================================================================

set rt_adjustment        {met1 0.15 met2 0.15 met3 0.05 met4 0.05}
set rt_setup_margin      0.30     ;# ns, the gap to sign-off extraction at ss
set rt_hold_margin       0.10
set rt_slew_margin       20       ;# % below the slew and capacitance limits
set rt_diode_master      sky130_fd_sc_hd__diode_2
set rt_antenna_margin    30
set rt_fill_masters      {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                          sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2
                          sky130_fd_sc_hd__fill_1}
