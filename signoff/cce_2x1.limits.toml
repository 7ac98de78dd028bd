# Chilkat-CCE 2:1 derivative on sky130_fd_sc_hd: the specification's targets for the block.

kind = "block"
kit  = "sky130hd"

# Planned size is about 35,000 cells; this is the ceiling (twice the estimate).
cells = 70000

# Setup at ss 1.60 V 100 C with OCV, hold also at ff.
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# ---------------------------------------------------------------------------
# Clocks: core 100 MHz, scan shift 20 MHz, ring 20 MHz (asynchronous)
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["ring_clk", "ring_clk_out"]
modes          = ["func", "shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# South edge: sample link
[[timing.port]]
name      = ["samp_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# North edge: compression link
[[timing.port]]
name      = ["cmp_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 5.6]
output_ns = [0.0, 5.6]

# West edge: register ring in, timed against the ring clock pin
[[timing.port]]
name     = ["ring_in_*"]
modes    = ["func", "shift"]
input_ns = [0.0, 20.0]
against  = "pin"

# East edge: register ring out, timed against the forwarded ring clock
[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func", "shift"]
output_ns = [0.0, 20.0]
against   = "pin"

# Scan data: 20 ns of the 50 ns shift period
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 15.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# Eight 512x32 macros, 683.1 x 416.54 um each
[[goal]]
figure = "macro_area_um2"
min    = 2276000

# Outline 2:1, long edges north and south
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.98
max    = 2.02

# Throughput with two lanes: a 32-coil vector every 264 cycles
[[goal]]
figure = "bench_vector_cycles"
max    = 264

# A Jacobi rotation with its eigenvector update in about 130 cycles
[[goal]]
figure = "bench_rotation_cycles"
max    = 135

# The slot has the strip's area in another shape: release 1.1's fixed die,
# 6.34e6 um2, from the 45% outline at RTL freeze (6.35e6 um2). The die
# neither grows to ease closure nor shrinks to raise utilization.
[[goal]]
figure = "die_area_um2"
min    = 6200000
max    = 6500000
