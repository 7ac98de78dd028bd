# ============================================================================
# eco.tcl   settings of the repair after extraction
# ============================================================================

# Cut resistances of the extraction, ohm a cut, as sign-off's extraction
# sets them; the technology LEF has none.
set extract_cut_ohms     {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# The stage reads sign-off's parasitics: setup at ss equals sign-off's on
# its worst 100 endpoints, and the two timers differ by 2 ps. Hold at ff
# reads up to 0.025 ns better than sign-off on input ports, whose
# reference register is chosen over all three corners at once.
set eco_setup_margin     0.02     ;# ns
set eco_hold_margin      0.05
set eco_slew_margin      10       ;# % below the slew and capacitance limits
set eco_antenna_rounds   3
set eco_electrical_rounds 3
set eco_clock_rounds     1
set eco_clock_tolerance  0.20     ;# ns between a clock group's mean and the latest

# Delay cells for the clock balance and their delay at ss driving one
# clkinv_16 from a 0.15 ns edge, from the slow corner's Liberty, ns. No
# clkbuf_16: it saves 30 ps over a clkbuf_8 at twice the power.
set eco_clock_delays     {sky130_fd_sc_hd__clkbuf_8        0.32
                          sky130_fd_sc_hd__clkbuf_4        0.39
                          sky130_fd_sc_hd__clkbuf_2        0.43
                          sky130_fd_sc_hd__clkdlybuf4s18_2 0.56
                          sky130_fd_sc_hd__clkdlybuf4s15_2 0.61
                          sky130_fd_sc_hd__clkbuf_1        0.68
                          sky130_fd_sc_hd__clkdlybuf4s25_2 0.72
                          sky130_fd_sc_hd__clkdlybuf4s25_1 0.92
                          sky130_fd_sc_hd__clkdlybuf4s50_2 1.14}

# Inputs that both sign-off modes hold by case analysis. The flow leaves
# them free for hold repair of the shift paths, and their setup paths are
# timed by neither mode.
set eco_held_inputs      {scan_en}
