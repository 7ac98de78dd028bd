# ============================================================================
# route.tcl   routing settings
# ============================================================================

set rt_adjustment        {met1 0.15 met2 0.15 met3 0.05 met4 0.05}
# Setup margin on the global routes' estimates. On release 1.1's routed
# layout they read setup at ss 0.16 ns worse than sign-off's extraction
# on average over sign-off's worst 100 endpoints, but up to 0.17 ns
# better on single endpoints, mostly by clock latency; 0.03 ns is added.
set rt_setup_margin      0.20     ;# ns
set rt_hold_margin       0.10
set rt_slew_margin       20       ;# % below the slew and capacitance limits
set rt_diode_master      sky130_fd_sc_hd__diode_2
set rt_antenna_margin    30
set rt_fill_masters      {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                          sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2
                          sky130_fd_sc_hd__fill_1}
