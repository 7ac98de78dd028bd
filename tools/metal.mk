# ============================================================================
# metal.mk   tool calls of the metal-only ECO: patch synthesis, diff
# ============================================================================

PATCH_SCRIPT     := tools/synth_patch.tcl
DIFF_JOB         := tools/metal_diff.yaml
DIFF_BUDGET      ?= 900
# On this pair the checker's answer at 4 threads varies from run to run
# (not equivalent twice, no answer once, all well inside the budget); at
# one thread it gave no answer both times it ran. The count is fixed at
# one so that the stage repeats.
DIFF_THREADS     := 1
METAL_TOOL_FILES := tools/metal.mk $(PATCH_SCRIPT) $(DIFF_JOB)

# run_patch_synth RTL TOP MASTERS_FILE NETLIST LOG SDC: gatesyn on the
# masters listed in MASTERS_FILE alone, for area or, with
# METAL_PATCH_GOAL=speed, for the fewest levels.
define run_patch_synth
	THREADS=$(THREADS) PATCH_GOAL=$(METAL_PATCH_GOAL) PATCH_RTL=$(1) PATCH_TOP=$(2) PATCH_CELLS="$$(cat $(3))" PATCH_NETLIST=$(4) PATCH_SDC=$(6) \
	    gatesyn $(PATCH_SCRIPT) > $(5) 2>&1 || (tail -20 $(5); exit 1)
endef

# run_netlist_equiv GOLDEN CANDIDATE DIR SRAM_LIB: eqcheck with registers
# paired by name or behaviour.
# eqcheck refuses symbolic links in its paths and inputs in its working
# folder, so it runs in the real folder with the netlists in in/. Exit 1
# (not equivalent) or 2 (no answer) is expected for a functional change;
# the exit code is kept in DIR/exit.txt for the report.
define run_netlist_equiv
	rm -rf $(3) && mkdir -p $(3)/in
	cp $(1) $(3)/in/base.v && cp $(2) $(3)/in/eco.v
	sed -e "s|@STDCELL_LIB@|$$(readlink -f $(LIB_SS))|" -e "s|@SRAM_LIB@|$$(readlink -f $(4))|" \
	    -e 's|@BUDGET@|$(DIFF_BUDGET)|' -e 's|@THREADS@|$(DIFF_THREADS)|' $(DIFF_JOB) > $(3)/job.yaml
	cd $$(readlink -f $(3)) && status=0 && { eqcheck --config job.yaml > run.log 2>&1 || status=$$?; } \
	    && echo $$status > exit.txt && grep -h "Verdict:" equiv.log run.log | tail -n 1 || true
endef
