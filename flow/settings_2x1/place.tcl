# ============================================================================
# place.tcl   the 2:1 derivative's placement
# ============================================================================

# Repair removed the input buffer of ring_rst_n, which sign-off's port
# buffer rule needs.
set pl_hold_port_buffers 1
