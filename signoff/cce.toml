# ============================================================================
# cce.toml   sign-off configuration of the sky130 block
# ============================================================================

include = "signoff/cce.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cce_shift.sdc"]

# ----------------------------------------------------------------------------
# SRAM macro, run-time views made by the flow
# ----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[macro.lib]
slow    = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
typical = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
fast    = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM's 0.04 ns input slew limit is met by no cell; the SDC's 1.0 ns limit holds instead"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock gate's branch to another"

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ring_req", "u_regs.core_ack", "u_core_reset.*"]
reason = "register access handshake and the core reset state, each through a two-flop synchronizer"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring.ring_we", "u_ring.ring_addr", "u_ring.ring_wdata", "u_regs.core_rdata", "u_regs.core_ok"]
gated_by = ["u_regs.u_request_sync.*", "u_ring.u_ack_sync.*"]
reason   = "held stable while the request or acknowledge is up, and taken only after its synchronized edge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds both resets"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode = "func"
