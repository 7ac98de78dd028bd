../../rtl/cce_ingest.sv
cce_ingest_tb.sv
