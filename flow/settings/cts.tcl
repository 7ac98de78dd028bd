# ============================================================================
# cts.tcl   clock tree settings
# ============================================================================

set cts_root_master      sky130_fd_sc_hd__clkinv_16
set cts_trunk_master     sky130_fd_sc_hd__clkinv_16
set cts_forward_master   sky130_fd_sc_hd__clkbuf_8
set cts_trunk_spacing    800.0    ;# um between trunk inverters
set cts_gap_offset       30.0     ;# band taps' route past the macro edge, um
set cts_direct_sinks     16       ;# a tap drives at most this many sinks itself
set cts_cluster_size     30
set cts_cluster_diameter 200.0
set cts_max_sink_slew    0.18     ;# ns at ss, about 0.12 ns at tt
set cts_max_skew         0.10     ;# ns within each leaf tree
set cts_buffers          {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_balance_tolerance 0.12    ;# ns between group means
set cts_balance_rounds   6
set cts_setup_margin     0.05
set cts_hold_margin      0.10

# Delay cells for group balance, with a first guess of their delay at ss
# driving one trunk inverter, ns
set cts_delay_masters    {sky130_fd_sc_hd__clkdlybuf4s50_2 1.30
                          sky130_fd_sc_hd__clkdlybuf4s25_2 0.90
                          sky130_fd_sc_hd__clkbuf_2        0.55
                          sky130_fd_sc_hd__clkbuf_4        0.38
                          sky130_fd_sc_hd__clkbuf_16       0.30}
