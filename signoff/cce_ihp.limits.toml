# Chilkat-CCE IHP SG13G2 reference: synthesis only, at the shipped part's 120 MHz.

kind = "block"
kit  = "ihp-sg13g2"

# IHP maps the same RTL to about 1.4 times sky130's cells (est. 49,000);
# this is the ceiling (twice the estimate).
cells = 100000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.4]
