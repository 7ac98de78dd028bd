../../rtl/cce_pkg.sv
../../rtl/cce_sync.sv
../../rtl/cce_revision_bit.sv
../../rtl/cce_regs.sv
cce_clkgate_model.sv
cce_regs_stalls_tb.sv
