# ============================================================================
# equiv.mk   equivalence of the placed sky130 netlist with the RTL
# ============================================================================

# The equivalence checker refuses paths through symbolic links and inputs
# in its working folder, so the job runs in the real folder behind build/
# with its inputs in in/ one level below.
EQUIV_DIR     ?= $(shell readlink -f build)/ci/equiv_place
EQUIV_DEF     ?= $(BUILD)/place.def
EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 1800

# Synthesis writes its inner stages beside the netlist; they guide the
# search for the multipliers' logic.
export SYNTH_STAGES ?= $(BUILD)/synth_stages

.PHONY: equiv-place

# ----------------------------------------------------------------------------
# Placed netlist against the RTL, functional mode
# ----------------------------------------------------------------------------

# Only exit 0 of eqcheck is a pass; 2 (no answer) can hide a real fault.
equiv-place: $(BUILD)/place.odb $(SRAM_LIB)
	@test -s $(EQUIV_DEF) || { echo "FAIL  no placed layout at $(EQUIV_DEF)"; exit 1; }
	@test -s $(SYNTH_STAGES)/ladder.txt || { echo "FAIL  no synthesis stages at $(SYNTH_STAGES); synthesize again"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

	NETLIST_DEF=$(EQUIV_DEF) NETLIST_OUT=$(EQUIV_DIR)/place_full.v \
	    $(PNR_TOOL) -exit -no_splash -threads $(EQUIV_THREADS) scripts/def_netlist.tcl \
	    > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/netlist.log; exit 1; }
	$(PYTHON) scripts/drop_outputs.py --netlist $(EQUIV_DIR)/place_full.v --port scan_out \
	    --out $(EQUIV_DIR)/in/place.v
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages

	gatesyn ref --top cce --lib $$(readlink -f $(LIB_SS)) --lib $$(readlink -f $(SRAM_LIB)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/ref_findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }

	sed -e "s|@STDCELL_LIB@|$$(readlink -f $(LIB_SS))|" -e "s|@SRAM_LIB@|$$(readlink -f $(SRAM_LIB))|" \
	    -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    tools/equiv_place.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && start=$$(date +%s) && status=0 && \
	    { eqcheck --config job.yaml > run.log 2>&1 || status=$$?; } && \
	    echo "equivalence  exit $$status  $$(( $$(date +%s) - start )) s" | tee time.txt && \
	    grep -h "Verdict:" equiv.log run.log | tail -n 1 && exit $$status
