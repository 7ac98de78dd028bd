# ============================================================================
# place.tcl   placement and scan settings
# ============================================================================

set pl_density           0.55
set pl_macro_halo        6.0      ;# as the floorplan's row cut around macros, um
set pl_hold_port_buffers 0        ;# keep the input ports' buffers through later repairs

# Scan
set scan_core_chains     7
set scan_ring_chain      7
set scan_lockup_master   sky130_fd_sc_hd__dlxtn_1
set scan_gate_master     sky130_fd_sc_hd__and2_2
