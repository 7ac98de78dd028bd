../../rtl/cce_ingest.sv
cce_clkgate_model.sv
cce_ingest_tb.sv
