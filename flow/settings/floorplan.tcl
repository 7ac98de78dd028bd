# ============================================================================
# floorplan.tcl   floorplan, taps and power grid settings
# ============================================================================

set fp_utilization       0.45     ;# least (standard cells + macros) / core once placed
set fp_aspect_min        3.96     ;# die width / height, the limits' outline goal;
set fp_aspect_max        4.04     ;# read by the floorplan check only
set fp_band              30.0     ;# macro row to core edge, port 1 capture registers
set fp_centre_width      1100.0   ;# macro-free centre region, um
set fp_min_channel       60.0     ;# least gap between macros, um
set fp_gap_blockage      full     ;# soft blockage over a bank gap: full height, or rows only
set fp_macro_halo        6.0      ;# placement keep-out around each macro, um
set fp_capture_depth     40.0     ;# capture rows kept clear of the ring node, um
set fp_ring_width        300.0    ;# ring node fence at the west end of the channel, um
set fp_track_grid        6.9      ;# macro top edges sit on this grid ...
set fp_track_offset      0.8      ;# ... plus this offset, for pin access

# Macro instance: bank index and macro index (0 real, 1 imaginary).
set fp_macro_name_re     {g_bank\[([0-3])\]\.u_bank\.g_macro\[([01])\]}

# Taps
set fp_tap_distance      14
set fp_tap_master        sky130_fd_sc_hd__tapvpwrvgnd_1

# Power grid
set pg_rail_width        0.48
set pg_met4_width        1.6
set pg_met4_pitch        54.4
set pg_met5_width        3.2
set pg_met5_pitch        54.4
set pg_macro_halo        2.0
