# ============================================================================
# spares.tcl   spare cell settings
# ============================================================================

# Cells of one cluster: kind, master, count. Inputs are tied from the
# cluster's two tie cells, the flops' data input low.
set spare_mix {
    dff    sky130_fd_sc_hd__sdfrtp_1        4
    inv    sky130_fd_sc_hd__inv_2           4
    nand   sky130_fd_sc_hd__nand2_1         4
    nor    sky130_fd_sc_hd__nor2_1          6
    aoi    sky130_fd_sc_hd__a21oi_1         3
    oai    sky130_fd_sc_hd__o21ai_1         3
    ao     sky130_fd_sc_hd__a21o_1          2
    xor    sky130_fd_sc_hd__xor2_1          4
    mux    sky130_fd_sc_hd__mux2_1          2
    buf    sky130_fd_sc_hd__buf_2           1
    bufx   sky130_fd_sc_hd__buf_8           1
    dly    sky130_fd_sc_hd__dlygate4sd3_1   2
    diode  sky130_fd_sc_hd__diode_2         2
    tie    sky130_fd_sc_hd__conb_1          2
}

# Grid of clusters over the core. The pitch keeps every register within
# spare_reach (Manhattan) of a cluster. The reach is the length that a
# spare flop's output drives within the 1.0 ns slew limit at ss (0.13 fF
# and 1.6 ohm per um extracted on met2 and met3); a path of a spare flop
# and four gate levels out and back over it meets 12.5 ns with over 6 ns
# to spare, and gates drive legs longer than 150 um through the buffers.
set spare_pitch_x        418.0    ;# um
set spare_pitch_y        412.0    ;# um
set spare_reach          450.0    ;# um

# Footprint of one cluster and its clearances
set spare_width          40.0     ;# um, cells are spread over this row length
set spare_row_fill       0.75     ;# share of a footprint row taken by cells
set spare_macro_clear    6.0      ;# um beyond the macro halo, for the capture row
set spare_edge_clear     20.0     ;# um from fences, blockages and the core edge,
                                  ;# room for the forwarded ring clock's buffers

# Units of the planned release 1.3 change: each needs spare_near_count
# clusters within spare_reach of its middle.
set spare_near_units     {u_out u_regs}
set spare_near_count     8
set spare_near_spacing   40.0     ;# um between the footprints of added clusters

# Timing-driven placement moves a unit after the clusters are placed: the
# register block's mean moved 190 um west in a trial. Clusters count as
# near only within the reach less this margin.
set spare_near_margin    120.0    ;# um

# Pockets: larger clusters of a mix of their own, by anchor cells. The
# planned release 1.3 change takes the spare sites of spare_sites.tcl, so
# none is listed here.
set spare_pocket_width   80.0     ;# um
set spare_late_spacing   4.0      ;# um from a late pocket to other clusters
set spare_pockets        {}

# The spare flops reset with this unit's registers.
set spare_reset_unit     u_regs

# Revision tie cells of the ID register, held from placement on
set spare_revision_pattern {u_regs.g_revision*}
set spare_revision_ties  16
