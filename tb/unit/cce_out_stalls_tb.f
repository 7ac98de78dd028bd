../../rtl/cce_out.sv
cce_out_stalls_tb.sv
