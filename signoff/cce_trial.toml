# ============================================================================
# cce_trial.toml   sign-off of the trial metal-only ECO of release 1.3
# ============================================================================

include = "signoff/cce.limits.toml"
design  = "design.json"
name    = "cce_trial"

# Trial layout and its base; make trial-signoff sets both. The run starts
# in the patched copy of the repository, so that the bench and the
# equivalence read the release 1.3 RTL and testbench.
[vars]
flow = "build/trial/flow"
base = "build/flow"

[files]
synth = "$flow/synth.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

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
lef  = "$flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[macro.lib]
slow    = "$flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
typical = "$flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
fast    = "$flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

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

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# Every cell, place and fill cell of the base stays; only wires, vias and
# the pins of the spares and revision ties change.
[frozen]
start = "$base/final.def"
keep  = ["base_layers", "pins", "pin_order", "outline", "ports"]
