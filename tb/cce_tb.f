tb/cce_tb_pkg.sv
tb/cce_tb_samples.sv
tb/cce_tb_cmp.sv
tb/cce_tb_ring.sv
tb/cce_tb_case.sv
tb/cce_tb.sv
