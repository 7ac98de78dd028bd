../../rtl/cce_out.sv
cce_out_tb.sv
