../../rtl/cce_pivot.sv
cce_pivot_tb.sv
