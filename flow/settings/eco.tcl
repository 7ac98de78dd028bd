# ============================================================================
# eco.tcl   settings of the repair after extraction
# ============================================================================

set eco_setup_margin     0.05     ;# ns, on extracted wires
set eco_hold_margin      0.05
set eco_slew_margin      10       ;# % below the slew and capacitance limits
set eco_antenna_rounds   3

# Inputs that both sign-off modes hold by case analysis. The flow leaves
# them free for hold repair of the shift paths, and their setup paths are
# timed by neither mode.
set eco_held_inputs      {scan_en}
