# ============================================================================
# trial.mk   trial metal-only ECO of release 1.3 on a base layout
# ============================================================================

TRIAL         ?= build/trial
BASE          ?= build/flow
TRIAL_SRC     := $(TRIAL)/src
TRIAL_FLOW    := $(TRIAL)/flow
TRIAL_STAMPS  := $(TRIAL)/stamps
TRIAL_LOGS    := $(TRIAL)/logs
TRIAL_REPORTS := $(TRIAL)/reports
TRIAL_SIGNOFF ?= $(TRIAL)/signoff
ECO_DIR       := eco/r1v3
TRIAL_PATCH_KINDS := inv nand nor aoi oai ao xor mux buf bufx
TRIAL_PATCH_GOAL  ?= area
TRIAL_KIND_PATTERN := $(shell echo $(TRIAL_PATCH_KINDS) | tr " " "|")

-include tools/trial.mk

# Trial stages run with the trial's own layout folder and SRAM views.
trial_env = export TRIAL_DIR=$(TRIAL) TRIAL_BASE=$(BASE) FLOW_BUILD=$(TRIAL_FLOW) \
    SRAM_LEF=$(TRIAL_FLOW)/kit/$(SRAM).lef SRAM_LIB=$(TRIAL_FLOW)/kit/$(SRAM)_TT_1p8V_25C.lib
trial_stamp = @mkdir -p $(TRIAL_STAMPS) $(TRIAL_LOGS) $(TRIAL_REPORTS) && $(PYTHON) scripts/stamp.py $@ $(1)
trial_files = $(shell test -d $(1) && find $(1) -type f | sort)

TRIAL_COMMON := flow/trial/common.tcl flow/trial/settings.tcl flow/common.tcl flow/extract.tcl flow/settings/eco.tcl flow/settings/common.tcl \
                flow/settings/route.tcl $(SDC_FILES) $(TOOL_FILES)

.PHONY: trial trial-src trial-unit trial-synth trial-diff trial-patch trial-map trial-route trial-final \
        trial-signoff trial-checks

trial: trial-unit trial-diff trial-final

# ----------------------------------------------------------------------------
# 1. Patched copy of the committed repository
# ----------------------------------------------------------------------------

trial-src: $(TRIAL)/src.done

$(TRIAL_STAMPS)/src.hash: FORCE
	$(call trial_stamp,value:$(shell git rev-parse HEAD^{tree}))

$(TRIAL)/src.done: $(TRIAL_STAMPS)/src.hash
	rm -rf $(TRIAL_SRC) && mkdir -p $(TRIAL_SRC)
	git archive HEAD | tar -x -C $(TRIAL_SRC)
	cd $(TRIAL_SRC) && patch -p1 --no-backup-if-mismatch < $(ECO_DIR)/rtl.patch \
	    && patch -p1 --no-backup-if-mismatch < $(ECO_DIR)/tb.patch
	git rev-parse HEAD > $@

# ----------------------------------------------------------------------------
# 2. Unit test of the change
# ----------------------------------------------------------------------------

trial-unit: $(TRIAL)/unit.done

$(TRIAL_STAMPS)/unit.hash: $(TRIAL)/src.done FORCE
	$(call trial_stamp,$(call trial_files,$(TRIAL_SRC)/rtl) $(call trial_files,$(TRIAL_SRC)/tb) \
	    $(call trial_files,$(TRIAL_SRC)/$(ECO_DIR)/unit))

$(TRIAL)/unit.done: $(TRIAL_STAMPS)/unit.hash
	cd $(TRIAL_SRC) && { if [ -d $(ECO_DIR)/unit ]; then $(ECO_DIR)/unit/run.sh; else $(ECO_DIR)/unit; fi; } \
	    > $(abspath $(TRIAL_LOGS))/unit.log 2>&1 || { tail -20 $(TRIAL_LOGS)/unit.log; exit 1; }
	grep -E '^(PASS|FAIL) ' $(TRIAL_LOGS)/unit.log
	date > $@

# ----------------------------------------------------------------------------
# 3. Synthesis of the patched RTL by the project's own script
# ----------------------------------------------------------------------------

trial-synth: $(TRIAL)/synth.v

$(TRIAL_STAMPS)/synth.hash: $(TRIAL)/src.done FORCE
	$(call trial_stamp,$(call trial_files,$(TRIAL_SRC)/rtl) $(TRIAL_SRC)/design.json \
	    $(addprefix $(TRIAL_SRC)/,$(SDC_FILES) $(TOOL_FILES)) value:$(SYNTH_EFFORT))

$(TRIAL)/synth.v: $(TRIAL_STAMPS)/synth.hash
	$(MAKE) --no-print-directory -C $(TRIAL_SRC) BUILD=$(abspath $(TRIAL))/synth THREADS=$(THREADS) \
	    SYNTH_STAGES=$(abspath $(TRIAL))/synth/synth_stages synth > $(TRIAL_LOGS)/synth.log 2>&1 \
	    || { tail -20 $(TRIAL_LOGS)/synth.log; exit 1; }
	cp $(TRIAL)/synth/synth.v $@
	cat $(TRIAL)/synth/synth_cells.rpt

# SRAM views of the base, for the diff and every later stage
$(TRIAL_FLOW)/kit.done: $(BASE)/final.odb
	rm -rf $(TRIAL_FLOW)/kit && mkdir -p $(TRIAL_FLOW) && cp -r $(BASE)/kit $(TRIAL_FLOW)/kit
	date > $@

# ----------------------------------------------------------------------------
# 4. Difference against the base netlist
# ----------------------------------------------------------------------------

trial-diff: $(TRIAL_REPORTS)/diff.rpt

$(TRIAL_STAMPS)/diff.hash: $(TRIAL)/synth.v FORCE
	$(call trial_stamp,$(TRIAL)/synth.v $(BASE)/synth.v scripts/eco_diff.py $(TRIAL_TOOL_FILES))

$(TRIAL_REPORTS)/diff.rpt: $(TRIAL_STAMPS)/diff.hash $(TRIAL_FLOW)/kit.done
	$(PYTHON) scripts/eco_diff.py registers --base $(BASE)/synth.v --trial $(TRIAL)/synth.v \
	    --out $(TRIAL_REPORTS)/diff_registers.rpt
	$(call run_netlist_equiv,$(BASE)/synth.v,$(TRIAL)/synth.v,$(TRIAL)/diff,$(TRIAL_FLOW)/kit/$(SRAM)_TT_1p8V_25C.lib)
	$(PYTHON) scripts/eco_diff.py points --registers $(TRIAL_REPORTS)/diff_registers.rpt \
	    --equiv $(TRIAL)/diff --out $@
	cat $@

# ----------------------------------------------------------------------------
# 5. Patch logic on the spare kinds of the base
# ----------------------------------------------------------------------------

trial-patch: $(TRIAL)/patch.v

$(TRIAL)/spare_masters.txt: $(BASE)/final.def
	@mkdir -p $(TRIAL)
	grep -oE '^ *- spare_c[0-9]+_($(TRIAL_KIND_PATTERN))[0-9]+ [^ ]+' $< \
	    | awk '{print $$3}' | sort -u > $@
	test -s $@ || { echo "FAIL  no spare gates in $<"; rm -f $@; exit 1; }

$(TRIAL_STAMPS)/patch.hash: $(TRIAL)/spare_masters.txt FORCE
	$(call trial_stamp,$< $(ECO_DIR)/patch_logic.sv flow/trial/patch.sdc scripts/eco_patch.py $(TRIAL_TOOL_FILES) \
	    value:$(TRIAL_PATCH_GOAL))

$(TRIAL)/patch.v: $(TRIAL_STAMPS)/patch.hash
	$(call run_patch_synth,$(ECO_DIR)/patch_logic.sv,cce_eco_r1v3,$(TRIAL)/spare_masters.txt,$@,$(TRIAL_LOGS)/patch.log,flow/trial/patch.sdc)
	$(PYTHON) scripts/eco_patch.py --netlist $@ --liberty $(LIB_SS) --timing $(TRIAL_LOGS)/patch.log \
	    --out $(TRIAL_REPORTS)/patch.rpt
	cat $(TRIAL_REPORTS)/patch.rpt

# ----------------------------------------------------------------------------
# 6. Mapping onto spares and revision ties
# ----------------------------------------------------------------------------

trial-map: $(TRIAL)/map.odb

$(TRIAL_STAMPS)/map.hash: $(TRIAL)/patch.v FORCE
	$(call trial_stamp,$(TRIAL)/patch.v $(BASE)/final.odb flow/trial/taps.tcl flow/trial/map.tcl \
	    scripts/eco_map.py $(TRIAL_COMMON))

$(TRIAL)/map.odb: $(TRIAL_STAMPS)/map.hash $(TRIAL_FLOW)/kit.done
	mkdir -p $(TRIAL)/map
	$(trial_env); $(call run_pnr,flow/trial/taps.tcl,$(TRIAL_LOGS)/taps.log)
	$(PYTHON) scripts/eco_map.py --base $(TRIAL)/map/base.tsv --patch $(TRIAL)/patch.v \
	    --plan $(TRIAL)/map/plan.tsv --report $(TRIAL_REPORTS)/map.rpt
	$(trial_env); $(call run_pnr,flow/trial/map.tcl,$(TRIAL_LOGS)/map.log)
	grep "trial:" $(TRIAL_LOGS)/map.log

# ----------------------------------------------------------------------------
# 7. Incremental routing of the touched nets
# ----------------------------------------------------------------------------

trial-route: $(TRIAL)/route.odb

$(TRIAL_STAMPS)/route.hash: $(TRIAL)/map.odb FORCE
	$(call trial_stamp,$(TRIAL)/map.odb flow/trial/route.tcl $(TRIAL_COMMON))

$(TRIAL)/route.odb: $(TRIAL_STAMPS)/route.hash
	$(trial_env); $(call run_pnr,flow/trial/route.tcl,$(TRIAL_LOGS)/route.log)
	grep "trial:" $(TRIAL_LOGS)/route.log

# ----------------------------------------------------------------------------
# 8. Extraction and the trial's final files
# ----------------------------------------------------------------------------

trial-final: $(TRIAL_FLOW)/final.gds

$(TRIAL_STAMPS)/final.hash: $(TRIAL)/route.odb FORCE
	$(call trial_stamp,$(TRIAL)/route.odb flow/trial/final.tcl flow/gds.py flow/trial/timing.tcl \
	    flow/settings/floorplan.tcl $(TRIAL_COMMON))

$(TRIAL_FLOW)/final.gds: $(TRIAL_STAMPS)/final.hash $(TRIAL)/synth.v
	$(trial_env); $(call run_pnr,flow/trial/final.tcl,$(TRIAL_LOGS)/final.log)
	cp $(TRIAL)/synth.v $(TRIAL_FLOW)/synth.v
	$(PYTHON_EXE) flow/gds.py --def $(TRIAL_FLOW)/final.def --out $@ --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(TRIAL_FLOW)/kit/$(SRAM).lef --gds $(CELL_GDS) $(SRAM_GDS) \
	    > $(TRIAL_LOGS)/gds.log 2>&1
	$(trial_env); $(call run_pnr,flow/trial/timing.tcl,$(TRIAL_LOGS)/timing.log)
	cat $(TRIAL_REPORTS)/timing.rpt

# ----------------------------------------------------------------------------
# 9. Sign-off and the project's own checks on the trial layout
# ----------------------------------------------------------------------------

TRIAL_CHECKS ?= frozen,bench,gatesim,equiv,rtl,slack,clocks,electrical,routing,antenna,drc,lvs

# Neither target builds the layout, so that no stage writes the trial's
# files while a check reads them.
trial_layout = @test -s $(TRIAL_FLOW)/final.gds || { echo "FAIL  no trial layout in $(TRIAL_FLOW)"; exit 1; }

# Run from a copy of the patched repository, so that the bench and the
# equivalence read the patched RTL and testbench, and a new commit, which
# makes the patched copy again, does not pull it from under the run.
trial-signoff:
	$(trial_layout)
	rm -rf $(TRIAL_SIGNOFF)-src && mkdir -p $(TRIAL_SIGNOFF)-src
	tar -C $(TRIAL_SRC) --exclude=./build -cf - . | tar -C $(TRIAL_SIGNOFF)-src -xf -
	cd $(TRIAL_SIGNOFF)-src && signoff run signoff/cce_trial.toml -D flow=$(abspath $(TRIAL_FLOW)) \
	    -D base=$(abspath $(BASE)) --only $(TRIAL_CHECKS) --out $(abspath $(TRIAL_SIGNOFF)) -j 4

# -o keeps make from building the trial folder as a layout of the main flow.
trial-checks:
	$(trial_layout)
	status=0; \
	for check in check-clocks check-scan check-macro-hold; do \
	    $(MAKE) --no-print-directory BUILD=$(TRIAL_FLOW) SIMCHECKS=$(TRIAL)/simchecks -o $(TRIAL_FLOW)/final.gds \
	        $$check > $(TRIAL_LOGS)/$$check.log 2>&1 && result=PASS || { result=FAIL; status=1; }; \
	    echo "$$result  $$check  $$(tail -1 $(TRIAL_LOGS)/$$check.log)"; \
	done; \
	exit $$status
