# ============================================================================
# cce_func.sdc   functional mode, core clock at 80 MHz
# ============================================================================

set cce_mode       func
set cce_clk_period 12.5

source constraints/cce_common.sdc
