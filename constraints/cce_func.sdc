# ============================================================================
# cce_func.sdc   functional mode, core clock at 100 MHz
# ============================================================================

set cce_mode       func
set cce_clk_period 10.0

source constraints/cce_common.sdc
