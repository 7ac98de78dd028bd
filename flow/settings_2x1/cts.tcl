# ============================================================================
# cts.tcl   the 2:1 derivative's clock tree
# ============================================================================

# The channel is 853 um tall and 3,542 um long and holds most of the
# logic, which gathers within about 1,100 um of the middle. With the
# strip's centre region, one column tap took 722 sinks and the channel's
# clock gates hung on column twins, 0.8 ns later than in the strip. Centre
# taps and gate hubs cover the channel over the logic's width instead.
set cts_region           channel
set cts_region_width     2200.0   ;# um around the middle
set cts_region_taps      4
set cts_gate_hub_columns 8
set cts_gate_hub_loads   10       ;# gates driven by a gate hub without a buffer level
set cts_gate_hub_span    250.0

# The clock pin lies 166 um east of the middle, with the links. The root
# sits below it, and one trunk step of up to 1,100 um reaches the channel.
set cts_root_at_pin      1
set cts_trunk_spacing    1100.0

# Read capture branches, held here apart from the strip's value: at
# 0.25 ns the derivative's own check read 3.516 ns of insertion. At 0.15 ns
# the read meets the kit model's 3 ns scaled to ss by +0.077 ns, its hold
# keeps 0.372 ns, and the insertion reads 3.466 ns.
set clock_late_offset    0.15     ;# ns
