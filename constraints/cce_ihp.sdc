# ============================================================================
# cce_ihp.sdc   IHP reference synthesis, core clock at 120 MHz
# ============================================================================

# The IHP part shipped at 120 MHz. Ports, crossings and exceptions are those
# of the sky130 functional mode, only the period and the input drivers differ.
set cce_mode       func
set cce_clk_period 8.333
set cce_no_drivers 1

source constraints/cce_common.sdc

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
