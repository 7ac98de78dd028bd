# ============================================================================
# common.tcl   settings of every stage
# ============================================================================

set top_module           cce
set site_name            unithd
set signal_layers        met1-met4
set clock_layers         met3-met4
set dont_use_cells       {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__dlclkp*
                          sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dfbb*
                          sky130_fd_sc_hd__sdfbb* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dlrb*
                          sky130_fd_sc_hd__dlxb* sky130_fd_sc_hd__dlxtp* sky130_fd_sc_hd__dlxtn*}
set sram_master          sky130_sram_2kbyte_1rw1r_32x512_8
set clock_gate_master    sky130_fd_sc_hd__sdlclkp_4
set clock_tap_delay_masters {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
                          sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
                          sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
set tie_master           sky130_fd_sc_hd__conb_1
