# ============================================================================
# settings.tcl   taps, sinks and revision of the empty change
# ============================================================================

# The difference stage expects the base and ECO netlists to be equal.
set metal_change none

# ----------------------------------------------------------------------------
# Patch ports on base nets
# ----------------------------------------------------------------------------

set metal_taps  {}
set metal_sinks {}

# ----------------------------------------------------------------------------
# Counter on spare flops
# ----------------------------------------------------------------------------

set metal_counter_width 0

# ----------------------------------------------------------------------------
# Revision bits, kept at release 2.0's value
# ----------------------------------------------------------------------------

set metal_revision_old 0x0002
set metal_revision_new 0x0002
