rtl/cce_pkg.sv
rtl/cce_sync.sv
rtl/cce_reset_sync.sv
rtl/cce_ring.sv
rtl/cce_revision_bit.sv
rtl/cce_regs.sv
tb/unit/cce_clkgate_model.sv
tb/unit/cce_ring_tb.sv
