# ============================================================================
# tools.mk   synthesis and place-and-route tools of the sky130 flow
# ============================================================================

# Synthesis: gatesyn with its own Tcl script; layout: laypnr, which takes
# OpenROAD's commands, with the hooks in tools/hooks.
SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
STA_TOOL     := sta
SYNTH_SCRIPT := tools/synth_sky130.tcl
FLOW_HOOKS   := tools/hooks
TOOL_FILES   := tools/tools.mk $(SYNTH_SCRIPT) $(wildcard $(FLOW_HOOKS)/*.tcl)

# run_synth LOG: netlist by the synthesis script, variables from the
# environment.
define run_synth
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1 || (tail -20 $(1); exit 1)
endef

# run_pnr SCRIPT LOG
define run_pnr
	$(PNR_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
endef

# run_sta SCRIPT LOG: the open timer, which sign-off's timing also uses
define run_sta
	$(STA_TOOL) -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
endef
