../../rtl/cce_pkg.sv
../../rtl/cce_cmul.sv
../../rtl/cce_lane.sv
cce_clkgate_model.sv
cce_lane_tb.sv
