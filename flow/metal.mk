# ============================================================================
# metal.mk   metal-only ECO on a released layout
# ============================================================================

# The base is a released layout, made again from its commit in a folder of
# its own and accepted only if every stage's file has the released SHA-256.
# The ECO then changes metal alone: spare cells and revision ties take the
# new logic, and only the nets whose pins changed are routed. Its stages
# write to ECO_BUILD and stand apart from make all and make signoff, which
# end on the layout made from the RTL. Each level has a base of its own:
# the strip's is release 2.0's layout, the derivative's release 2.1's.
# ECO_DIR still holds release 1.3's change, which both bases already have:
# on them it is refused at the difference stage, eco/none is the empty
# change, and the next metal-only change puts its own patch logic in a
# folder of its own. From commit 9ad4b57 on, the RTL holds the issue 31
# mend, which both levels took by a new layout, not by metal: no patch
# logic was written for it, so the ECO stages run as released at commit
# 3c3bb07, the last with release 2.1's RTL.
BASE_THREADS  := 8
ifeq ($(LEVEL),cce_2x1)
BASE_COMMIT   := 01f78b34a1b0fb44173895189a8a42af5d0c5bd7
BASE_DIGESTS  := flow/settings_2x1/base_2v1.sha256
# Release 2.1's derivative GDS (run record 17)
BASE_HANDOFF_GDS := 2d8fef66923e1aa037fdb0c17763d65681be3f7f4b1776563f86743672da3e8d
BASE          ?= build/base_2x1
ECO_BUILD     ?= build/eco_2x1
else
BASE_COMMIT   := 760e4e0bdd38dcd267726b3faedf10c1d6700114
BASE_DIGESTS  := flow/settings/base_2v0.sha256
# Release 2.0's hand-off GDS, a copy of its final GDS (run record 16)
BASE_HANDOFF_GDS := 44cfcc4372401f17be1cff580ff759c872667db4e812746b0bd8aeba78aff637
BASE          ?= build/base
ECO_BUILD     ?= build/eco
endif
BASE_FLOW     := $(BASE)/flow
ECO_STAMPS    := $(ECO_BUILD)/stamps
ECO_LOGS      := $(ECO_BUILD)/logs
METAL         := $(ECO_BUILD)/metal
METAL_REPORTS := $(ECO_BUILD)/reports
ECO_DIR       ?= eco/r1v3
ECO_SETTINGS  := $(wildcard $(ECO_DIR)/settings.tcl)
# A change of none (set metal_change none in the folder's settings.tcl)
# expects the base and ECO netlists to be equal.
METAL_CHANGE  := $(or $(shell sed -n 's/^set metal_change *\([a-z]*\).*/\1/p' $(ECO_DIR)/settings.tcl 2>/dev/null),some)
METAL_PATCH_KINDS   := inv nand nor aoi oai ao xor mux buf bufx
METAL_PATCH_GOAL    ?= area
METAL_KIND_PATTERN  := $(shell echo $(METAL_PATCH_KINDS) | tr " " "|")

-include tools/metal.mk

metal_env = export FLOW_BUILD=$(ECO_BUILD) METAL_DIR=$(METAL) METAL_BASE=$(BASE_FLOW) ECO_DIR=$(ECO_DIR)
metal_stamp = @mkdir -p $(ECO_STAMPS) $(ECO_LOGS) $(METAL) $(METAL_REPORTS) && $(PYTHON) scripts/stamp.py $@ $(1)

METAL_COMMON := flow/metal/common.tcl flow/metal/settings.tcl flow/common.tcl flow/settings/common.tcl \
                flow/settings/route.tcl $(ECO_SETTINGS) $(SDC_FILES) $(TOOL_FILES)

.PHONY: base eco-release eco-diff eco-patch eco-map eco-route eco-reports eco-layers eco-spares

# The ECO layout and its reports
eco-release: $(ECO_BUILD)/final.gds eco-reports eco-layers eco-spares

# ----------------------------------------------------------------------------
# 1. Base: the released layout from its commit
# ----------------------------------------------------------------------------

# The base's own make runs stage by stage at its own thread count, and its
# content stamps redo only what changed. Each stage's file is compared with
# the released one before the next starts.
base: $(BASE)/base.done

$(BASE)/stamps/base.hash: FORCE
	@mkdir -p $(BASE)/stamps && $(PYTHON) scripts/stamp.py $@ value:$(BASE_COMMIT) value:threads=$(BASE_THREADS) value:$(LEVEL) \
	    $(BASE_DIGESTS) scripts/base_build.sh scripts/base_check.py

$(BASE)/base.done: $(BASE)/stamps/base.hash
	scripts/base_build.sh $(BASE_COMMIT) $(BASE) $(BASE_THREADS) $(BASE_DIGESTS) $(LEVEL)
	date > $@

$(BASE_FLOW)/final.odb $(BASE_FLOW)/final.def $(BASE_FLOW)/synth.v: $(BASE)/base.done

# ----------------------------------------------------------------------------
# 2. Difference of the release 1.3 netlist against the base's
# ----------------------------------------------------------------------------

eco-diff: $(METAL_REPORTS)/diff.rpt

$(ECO_STAMPS)/diff.hash: $(BUILD)/synth.v $(BASE)/base.done FORCE
	$(call metal_stamp,$(BUILD)/synth.v $(BASE_FLOW)/synth.v scripts/eco_diff.py $(METAL_TOOL_FILES) value:$(METAL_CHANGE))

$(METAL_REPORTS)/diff.rpt: $(ECO_STAMPS)/diff.hash
	$(PYTHON) scripts/eco_diff.py registers --base $(BASE_FLOW)/synth.v --eco $(BUILD)/synth.v \
	    --out $(METAL_REPORTS)/diff_registers.rpt
	$(call run_netlist_equiv,$(BASE_FLOW)/synth.v,$(BUILD)/synth.v,$(METAL)/diff,$(SRAM_LIB))
	$(PYTHON) scripts/eco_diff.py points --registers $(METAL_REPORTS)/diff_registers.rpt \
	    --equiv $(METAL)/diff --change $(METAL_CHANGE) --out $@
	cat $@

# ----------------------------------------------------------------------------
# 3. Patch logic on the masters of the base's spare gates
# ----------------------------------------------------------------------------

eco-patch: $(METAL)/patch.v

$(METAL)/spare_masters.txt: $(BASE)/base.done
	@mkdir -p $(METAL)
	grep -oE '^ *- spare_c[0-9]+_($(METAL_KIND_PATTERN))[0-9]+ [^ ]+' $(BASE_FLOW)/final.def \
	    | awk '{print $$3}' | sort -u > $@
	test -s $@ || { echo "FAIL  no spare gates in $(BASE_FLOW)/final.def"; rm -f $@; exit 1; }

$(ECO_STAMPS)/patch.hash: $(METAL)/spare_masters.txt $(METAL_REPORTS)/diff.rpt FORCE
	$(call metal_stamp,$(METAL)/spare_masters.txt $(ECO_DIR)/patch_logic.sv flow/metal/patch.sdc \
	    scripts/eco_patch.py $(METAL_TOOL_FILES) value:$(METAL_PATCH_GOAL))

$(METAL)/patch.v: $(ECO_STAMPS)/patch.hash
	$(call run_patch_synth,$(ECO_DIR)/patch_logic.sv,cce_eco_$(notdir $(ECO_DIR)),$(METAL)/spare_masters.txt,$@,$(ECO_LOGS)/patch.log,flow/metal/patch.sdc)
	$(PYTHON) scripts/eco_patch.py --netlist $@ --liberty $(LIB_SS) --timing $(ECO_LOGS)/patch.log \
	    --out $(METAL_REPORTS)/patch.rpt
	cat $(METAL_REPORTS)/patch.rpt

# ----------------------------------------------------------------------------
# 4. Mapping onto spares and revision ties
# ----------------------------------------------------------------------------

eco-map: $(METAL)/map.def

$(ECO_STAMPS)/map.hash: $(METAL)/patch.v $(BASE)/base.done FORCE
	$(call metal_stamp,$(METAL)/patch.v $(BASE_FLOW)/final.odb flow/metal/taps.tcl flow/metal/map.tcl \
	    scripts/eco_map.py $(METAL_COMMON))

$(METAL)/map.def: $(ECO_STAMPS)/map.hash $(SRAM_LEF)
	mkdir -p $(METAL)/map
	$(metal_env); $(call run_pnr,flow/metal/taps.tcl,$(ECO_LOGS)/taps.log)
	$(PYTHON) scripts/eco_map.py --base $(METAL)/map/base.tsv --patch $(METAL)/patch.v \
	    --plan $(METAL)/map/plan.tsv --report $(METAL_REPORTS)/map.rpt
	$(metal_env); $(call run_pnr,flow/metal/map.tcl,$(ECO_LOGS)/map.log)
	grep "metal:" $(ECO_LOGS)/map.log

# ----------------------------------------------------------------------------
# 5. Route of the changed nets, the others held
# ----------------------------------------------------------------------------

eco-route: $(METAL)/route.def

$(ECO_STAMPS)/route.hash: $(METAL)/map.def FORCE
	$(call metal_stamp,$(METAL)/map.def $(METAL)/map/touched.txt flow/metal/route.tcl scripts/def_splice.py \
	    $(METAL_COMMON))

$(METAL)/route.def: $(ECO_STAMPS)/route.hash
	$(metal_env); $(call run_pnr,flow/metal/route.tcl,$(ECO_LOGS)/route.log)
	grep "metal:" $(ECO_LOGS)/route.log
	$(PYTHON) scripts/def_splice.py --base $(METAL)/map.def --routed $(METAL)/routed_nets.def \
	    --held $(METAL)/held.txt --changed $(METAL)/rerouted.txt --out $@

# ----------------------------------------------------------------------------
# 6. Final database, extraction and GDS
# ----------------------------------------------------------------------------

$(ECO_STAMPS)/final.hash: $(METAL)/route.def FORCE
	$(call metal_stamp,$(METAL)/route.def flow/metal/final.tcl flow/gds.py flow/spares.tcl flow/settings/spares.tcl \
	    flow/settings/floorplan.tcl flow/extract.tcl $(METAL_COMMON))

$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/final.hash
	$(metal_env); $(call run_pnr,flow/metal/final.tcl,$(ECO_LOGS)/final.log)
	$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/final.def --out $@ --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) > $(ECO_LOGS)/gds.log 2>&1

# ----------------------------------------------------------------------------
# 7. Reports: new paths, worst paths and clock sinks against the base
# ----------------------------------------------------------------------------

# One timer session a corner and mode, as sign-off times them, on the ECO
# and on the base; then the tables. The clock report fails if a clock
# net's wiring changed.
eco-reports: $(METAL_REPORTS)/eco_paths.txt $(METAL_REPORTS)/eco_clocks.txt

REPORT_SCRIPTS := flow/reports/load.tcl flow/reports/paths.tcl flow/reports/clock_sinks.tcl

define report_session
	REPORT_LAYOUT=$(1) REPORT_PLAN=$(METAL)/map/plan.tsv REPORT_CORNER=$(3) REPORT_MODE=$(4) REPORT_OUT=$(2) \
	    $(call run_pnr,$(5),$(2)/$(notdir $(basename $(5)))_$(4)_$(3).log)
endef

$(METAL)/timing.done: $(ECO_BUILD)/final.gds $(REPORT_SCRIPTS)
	rm -rf $(METAL)/timing && mkdir -p $(METAL)/timing/eco $(METAL)/timing/base
	for side in eco base; do \
	    layout=$$([ $$side = eco ] && echo $(ECO_BUILD) || echo $(BASE_FLOW)); \
	    for mode in func shift; do for corner in ss tt ff; do \
	        $(call report_session,$$layout,$(METAL)/timing/$$side,$$corner,$$mode,flow/reports/paths.tcl) || exit 1; \
	    done; done; \
	    $(call report_session,$$layout,$(METAL)/timing/$$side,ss,func,flow/reports/clock_sinks.tcl) || exit 1; \
	done
	date > $@

$(METAL_REPORTS)/eco_paths.txt: $(METAL)/timing.done scripts/eco_timing.py
	$(PYTHON) scripts/eco_timing.py paths --eco $(METAL)/timing/eco --base $(METAL)/timing/base --out $@
	cat $@

$(METAL_REPORTS)/eco_clocks.txt: $(METAL)/timing.done scripts/eco_timing.py
	$(PYTHON) scripts/eco_timing.py clocks --eco-clock $(METAL)/timing/eco/clock_func_ss.tsv \
	    --base-clock $(METAL)/timing/base/clock_func_ss.tsv --eco-def $(ECO_BUILD)/final.def --base-def $(BASE_FLOW)/final.def \
	    --eco-spef $(ECO_BUILD)/spef/ss.spef --base-spef $(BASE_FLOW)/spef/ss.spef --out $@
	head -40 $@

# ----------------------------------------------------------------------------
# 8. Masks that change, and the spares left
# ----------------------------------------------------------------------------

# Merged shapes of each GDS layer, base against ECO; the front end, via4
# and met5 must not change.
eco-layers: $(METAL_REPORTS)/layers.rst

$(METAL_REPORTS)/layers.rst: $(ECO_BUILD)/final.gds $(BASE)/base.done scripts/eco_layers.py
	$(PYTHON_EXE) scripts/eco_layers.py --base $(BASE_FLOW)/final.gds --eco $(ECO_BUILD)/final.gds \
	    --must-match front-end via4 met5 --threads $(THREADS) --label "release 1.2's layout and release 1.3's" \
	    --rst $@.tmp --tsv $(METAL_REPORTS)/layers.tsv > $(ECO_LOGS)/layers.log 2>&1 || { tail -20 $(ECO_LOGS)/layers.log; exit 1; }
	mv $@.tmp $@
	cat $@

# Free spares by kind, cluster and unit, and the spare map with the used
# ones marked
eco-spares: $(METAL_REPORTS)/spares.rst $(METAL_REPORTS)/spare_map.rst

$(METAL_REPORTS)/spares.rst: $(ECO_BUILD)/final.gds $(BASE)/base.done scripts/spare_reserve.py
	$(PYTHON) scripts/spare_reserve.py --def $(ECO_BUILD)/final.def --base $(BASE_FLOW)/final.def \
	    --lef $(CELL_LEF) $(SRAM_LEF) --settings flow/settings/spares.tcl --plan $(METAL)/map/plan.tsv \
	    --rst $@.tmp --tsv $(METAL_REPORTS)/spares.tsv
	mv $@.tmp $@

$(METAL_REPORTS)/spare_map.rst: $(ECO_BUILD)/final.gds scripts/spare_map.py
	$(PYTHON) scripts/spare_map.py --def $(ECO_BUILD)/final.def --lef $(CELL_LEF) $(SRAM_LEF) \
	    --label "release 1.3 (metal-only ECO on release 1.2)" --used-from $(ECO_BUILD)/final.def \
	    --used-label "release 1.3's ECO" --out $@
