# ============================================================================
# handoff_ihp_sdc.tcl   IHP reference constraints, resolved on its netlist
# ============================================================================

set_thread_count $::env(THREADS)

read_liberty $::env(IHP_STD_LIB)
read_liberty $::env(IHP_SRAM_LIB)
read_verilog [file join $::env(HANDOFF_DIR) ihp cce_ihp.v]
link_design cce

# No tree exists before layout, so the port budgets refer to the clocks.
read_sdc constraints/cce_ihp.sdc

write_sdc -no_timestamp [file join $::env(HANDOFF_DIR) ihp cce_ihp.sdc]
