# ============================================================================
# floorplan.tcl   the 2:1 derivative's outline and macro arrangement
# ============================================================================

set fp_aspect_min        1.98
set fp_aspect_max        2.02

# The bank columns spread evenly over the 3,542 um core, 270 um apart, with
# the lanes in the 853 um channel (floorplan document, section 13). Each
# gap is blocked beside the macro rows only, so the channel stays whole.
set fp_centre_width      269.0
set fp_gap_blockage      rows
