# ============================================================================
# cce.toml   sign-off configuration of the sky130 block
# ============================================================================

include = "signoff/cce.limits.toml"
design  = "design.json"

# Layout folder; a frozen copy can be judged with -D flow=FOLDER
[vars]
flow = "build/flow"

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

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds both resets"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The chip's grid joins the block's met5 straps at the strip's west and
# east edges, so each strap is fed at both of its ends (the positions of
# the current floorplan, 54.4 um apart).
[power]
mode = "func"
sources.VDD = [
    ["met5", 2.0, 65.28],
    ["met5", 5045.40, 65.28],
    ["met5", 2.0, 119.68],
    ["met5", 5045.40, 119.68],
    ["met5", 2.0, 174.08],
    ["met5", 5045.40, 174.08],
    ["met5", 2.0, 228.48],
    ["met5", 5045.40, 228.48],
    ["met5", 2.0, 282.88],
    ["met5", 5045.40, 282.88],
    ["met5", 2.0, 337.28],
    ["met5", 5045.40, 337.28],
    ["met5", 2.0, 391.68],
    ["met5", 5045.40, 391.68],
    ["met5", 2.0, 446.08],
    ["met5", 5045.40, 446.08],
    ["met5", 2.0, 500.48],
    ["met5", 5045.40, 500.48],
    ["met5", 2.0, 554.88],
    ["met5", 5045.40, 554.88],
    ["met5", 2.0, 609.28],
    ["met5", 5045.40, 609.28],
    ["met5", 2.0, 663.68],
    ["met5", 5045.40, 663.68],
    ["met5", 2.0, 718.08],
    ["met5", 5045.40, 718.08],
    ["met5", 2.0, 772.48],
    ["met5", 5045.40, 772.48],
    ["met5", 2.0, 826.88],
    ["met5", 5045.40, 826.88],
    ["met5", 2.0, 881.28],
    ["met5", 5045.40, 881.28],
    ["met5", 2.0, 935.68],
    ["met5", 5045.40, 935.68],
    ["met5", 2.0, 990.08],
    ["met5", 5045.40, 990.08],
    ["met5", 2.0, 1044.48],
    ["met5", 5045.40, 1044.48],
    ["met5", 2.0, 1098.88],
    ["met5", 5045.40, 1098.88],
    ["met5", 2.0, 1153.28],
    ["met5", 5045.40, 1153.28],
    ["met5", 2.0, 1207.68],
    ["met5", 5045.40, 1207.68]]
sources.VSS = [
    ["met5", 2.0, 38.08],
    ["met5", 5045.40, 38.08],
    ["met5", 2.0, 92.48],
    ["met5", 5045.40, 92.48],
    ["met5", 2.0, 146.88],
    ["met5", 5045.40, 146.88],
    ["met5", 2.0, 201.28],
    ["met5", 5045.40, 201.28],
    ["met5", 2.0, 255.68],
    ["met5", 5045.40, 255.68],
    ["met5", 2.0, 310.08],
    ["met5", 5045.40, 310.08],
    ["met5", 2.0, 364.48],
    ["met5", 5045.40, 364.48],
    ["met5", 2.0, 418.88],
    ["met5", 5045.40, 418.88],
    ["met5", 2.0, 473.28],
    ["met5", 5045.40, 473.28],
    ["met5", 2.0, 527.68],
    ["met5", 5045.40, 527.68],
    ["met5", 2.0, 582.08],
    ["met5", 5045.40, 582.08],
    ["met5", 2.0, 636.48],
    ["met5", 5045.40, 636.48],
    ["met5", 2.0, 690.88],
    ["met5", 5045.40, 690.88],
    ["met5", 2.0, 745.28],
    ["met5", 5045.40, 745.28],
    ["met5", 2.0, 799.68],
    ["met5", 5045.40, 799.68],
    ["met5", 2.0, 854.08],
    ["met5", 5045.40, 854.08],
    ["met5", 2.0, 908.48],
    ["met5", 5045.40, 908.48],
    ["met5", 2.0, 962.88],
    ["met5", 5045.40, 962.88],
    ["met5", 2.0, 1017.28],
    ["met5", 5045.40, 1017.28],
    ["met5", 2.0, 1071.68],
    ["met5", 5045.40, 1071.68],
    ["met5", 2.0, 1126.08],
    ["met5", 5045.40, 1126.08],
    ["met5", 2.0, 1180.48],
    ["met5", 5045.40, 1180.48],
    ["met5", 2.0, 1234.88],
    ["met5", 5045.40, 1234.88]]
