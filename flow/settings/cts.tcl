# ============================================================================
# cts.tcl   clock tree settings
# ============================================================================

set cts_root_master      sky130_fd_sc_hd__clkinv_16
set cts_trunk_master     sky130_fd_sc_hd__clkinv_16
set cts_forward_master   sky130_fd_sc_hd__clkbuf_8
set cts_trunk_spacing    800.0    ;# um between trunk inverters
set cts_gap_offset       30.0     ;# band taps' route past the macro edge, um
set cts_direct_sinks     16       ;# a tap drives at most this many sinks itself
set cts_gate_sinks       96       ;# registers behind one copy of a clock gate
set cts_gate_span        160.0    ;# um, largest side of one gate's registers
set cts_leaf_sinks       28       ;# clock pins on one leaf buffer
set cts_leaf_span        120.0    ;# um, largest side of one leaf cluster
set cts_direct_span      250.0    ;# um, largest side of the sinks that a tap drives itself
set cts_leaf_fanout      6        ;# buffers below one buffer of the clustered trees
set cts_tree_span        300.0    ;# um, largest side of the buffers below one buffer
set cts_leaf_master      sky130_fd_sc_hd__clkbuf_16
set cts_leaf_sizes       {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set cts_leaf_slew        0.16     ;# ns at ss for a smaller leaf; 0.18 gave 141 ps at tt
set cts_region           centre   ;# centre taps and gate hubs serve the centre region
set cts_region_taps      2        ;# centre taps in each half of the region
set cts_region_width     0.0      ;# um around the middle, with cts_region channel
set cts_root_at_pin      0        ;# root below the clock pin instead of the core's middle
set cts_gate_hub_columns 4        ;# gate hubs in each half of the region
set cts_gate_hub_offset  40.0     ;# gate hubs beside the centre taps, um
set cts_gate_hub_loads   6        ;# clock gates on one buffer below a gate hub
set cts_gate_hub_span    200.0    ;# um, largest side of the gates on one buffer
set cts_twin_loads       8        ;# clock gates on one buffer below a tap's twin
set cts_twin_span        300.0    ;# um, largest side of those gates
set cts_twin_fanout      12       ;# buffers on one twin
set cts_twin_reach       1200.0   ;# um, largest side of a twin's buffers
set cts_cluster_size     30
set cts_cluster_diameter 200.0
set cts_max_sink_slew    0.18     ;# ns at ss, about 0.12 ns at tt
set cts_max_skew         0.10     ;# ns within each leaf tree
set cts_buffers          {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_balance_tolerance 0.20    ;# ns between group means
set cts_balance_rounds   4

# The capture registers of the SRAMs' read data are balanced 0.15 ns after
# the latest group, in the tree stage and in the ECO stage's balance, so
# that the read keeps its setup with the kit model's 3 ns clock-to-output
# scaled to ss ("Chilkat-CCE sky130 SRAM read timing", sections 5 and 6).
# The latest group on extracted wires is the bank 1 channel tap's, whose
# 526 registers need three leaf levels and came out at 3.38 ns. At 0.25 ns
# the capture branches then reached 3.617 ns at ss, past the 3.5 ns
# insertion budget. At 0.15 ns the insertion reads 3.462 ns, the read meets
# the scaled model by +0.089 ns and its hold keeps 0.557 ns.
set clock_late_gates     {*u_cap0_gate* *u_cap1_gate*}
set clock_late_offset    0.15     ;# ns
set cts_setup_margin     0.05
set cts_hold_margin      0.10

# Delay cells for group balance, with a first guess of their delay at ss
# driving one trunk inverter, ns. A clkbuf_8 stands in for the shortest
# step: 140 clkbuf_16 delay cells took 2.3 mW on the 1.0 layout.
set cts_delay_masters    {sky130_fd_sc_hd__clkdlybuf4s50_2 1.30
                          sky130_fd_sc_hd__clkdlybuf4s25_2 0.90
                          sky130_fd_sc_hd__clkbuf_2        0.55
                          sky130_fd_sc_hd__clkbuf_4        0.38
                          sky130_fd_sc_hd__clkbuf_8        0.32}
