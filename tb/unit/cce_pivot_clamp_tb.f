../../rtl/cce_pivot.sv
cce_clkgate_model.sv
cce_pivot_clamp_tb.sv
