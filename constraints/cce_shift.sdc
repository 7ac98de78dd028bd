# ============================================================================
# cce_shift.sdc   scan shift mode, both clocks at 20 MHz
# ============================================================================

set cce_mode       shift
set cce_clk_period 50.0

source constraints/cce_common.sdc
