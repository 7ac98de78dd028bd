# ============================================================================
# Makefile   sky130 flow from RTL to GDS, views and sign-off
# ============================================================================

SHELL        := /bin/bash
THREADS      ?= 8
PYTHON       ?= python3

include flow/levels.mk

BUILD        ?= $(LEVEL_BUILD)
KIT          := $(BUILD)/kit
LOGS         := $(BUILD)/logs
STAMPS       := $(BUILD)/stamps

include tools/tools.mk
-include tools/ihp.mk
-include tools/checks.mk
include tools/equiv.mk
-include flow/handoff.mk
include flow/metal.mk

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIBS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM         := sky130_sram_2kbyte_1rw1r_32x512_8
RCX_DIR      := $(PDK_ROOT)/sky130A/libs.tech/openlane

export THREADS PLATFORM_DIR FLOW_HOOKS PDK_ROOT FLOW_HOME
export FLOW_BUILD    := $(BUILD)
export TECH_LEF      := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF      := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export CELL_GDS      := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
export LIB_SS        := $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_TT        := $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
export LIB_FF        := $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_LEF      := $(KIT)/$(SRAM).lef
export SRAM_LIB      := $(KIT)/$(SRAM)_TT_1p8V_25C.lib
export SRAM_GDS      := $(SRAM_DIR)/gds/$(SRAM).gds
export RCX_MAX       := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_NOM       := $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
export RCX_MIN       := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

RTL_FILES    ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES    := constraints/cce_func.sdc constraints/cce_shift.sdc constraints/cce_common.sdc
FLOW_COMMON  := flow/common.tcl flow/level.tcl flow/settings/common.tcl $(call level_settings,common) \
                $(SDC_FILES) $(TOOL_FILES)

export RTL_FILES
export FLOW_SDC      := constraints/cce_func.sdc
export SYNTH_NETLIST := $(BUILD)/synth.v
export SYNTH_EFFORT  ?= medium
export DONT_USE      := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__dl* \
                        sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dfbb* \
                        sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp* \
                        sky130_fd_sc_hd__dfxbp*

stamp = @mkdir -p $(STAMPS) $(LOGS) && $(PYTHON) scripts/stamp.py $@ $(1)

.PHONY: clock-skew-pairs all level-all level-signoff synth floorplan place cts route eco final views picture ci-flow early signoff \
        check-floorplan check-clocks check-macro-hold check-spares check-revision power-budget clean-flow FORCE
FORCE:

# The layouts of both levels are made side by side once the strip's
# synthesis, which the derivative copies, is there. Each runs at THREADS.
ifeq ($(BOTH_LEVELS),yes)
all:
	$(MAKE) LEVEL=cce synth
	$(MAKE) -j2 $(addprefix layout-,$(LEVELS))

layout-%:
	$(MAKE) LEVEL=$* level-all
else
all: level-all
endif

level-all: final views picture

# ----------------------------------------------------------------------------
# Run-time copies of the SRAM views
# ----------------------------------------------------------------------------

$(STAMPS)/kit.hash: FORCE
	$(call stamp,scripts/macro_views.py $(SRAM_DIR)/lef/$(SRAM).lef $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib)

$(SRAM_LIB) $(SRAM_LEF) &: $(STAMPS)/kit.hash
	$(PYTHON) scripts/macro_views.py --out $(KIT) \
	    --lef $(SRAM_DIR)/lef/$(SRAM).lef --lib $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth.v

$(STAMPS)/synth.hash: $(SRAM_LIB) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(TOOL_FILES) $(SRAM_LIB) $(SRAM_LEF) value:$(SYNTH_EFFORT))

ifeq ($(LEVEL),cce)
$(BUILD)/synth.v: $(STAMPS)/synth.hash
	export SDC=$(FLOW_SDC); $(call run_synth,$(LOGS)/synth.log)
	$(PYTHON) scripts/count_cells.py $@ > $(BUILD)/synth_cells.rpt
	cat $(BUILD)/synth_cells.rpt
else
# A derivative lays out the strip's netlist: the strip's synthesis, made
# first if need be, is copied with its inner stages, so that both levels
# start from one file.
$(BUILD)/synth.v: $(STAMPS)/synth.hash
	$(MAKE) --no-print-directory LEVEL=cce BUILD=$(STRIP_BUILD) SYNTH_STAGES=$(STRIP_BUILD)/synth_stages synth
	mkdir -p $(BUILD) && rm -rf $(BUILD)/synth_stages
	cp $(STRIP_BUILD)/synth.v $(STRIP_BUILD)/synth_cells.rpt $(BUILD)/
	cp -r $(STRIP_BUILD)/synth_stages $(BUILD)/synth_stages
	cat $(BUILD)/synth_cells.rpt
endif

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/floorplan.odb
place:     $(BUILD)/place.odb
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/route.odb
eco:       $(BUILD)/eco.odb
final:     $(BUILD)/final.gds

pnr = $(call run_pnr,$(1),$(LOGS)/$(2).log)

$(STAMPS)/floorplan.hash: $(BUILD)/synth.v $(SRAM_LEF) FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/floorplan.tcl flow/settings/floorplan.tcl flow/settings/outline.tcl \
	    flow/scan.tcl flow/power_grid.tcl $(call level_settings,floorplan outline) $(FLOW_COMMON))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.hash
	$(call pnr,flow/floorplan.tcl,floorplan)

$(STAMPS)/place.hash: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$< flow/place.tcl flow/settings/place.tcl flow/scan.tcl flow/macros.tcl flow/spares.tcl \
	    flow/settings/spares.tcl flow/spare_sites.tcl flow/settings/spare_sites.tcl \
	    $(call level_settings,place spares spare_sites) $(FLOW_COMMON))

$(BUILD)/place.odb: $(STAMPS)/place.hash
	$(call pnr,flow/place.tcl,place)

$(STAMPS)/cts.hash: $(BUILD)/place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/settings/cts.tcl flow/clock_tree.tcl $(call level_settings,cts) $(FLOW_COMMON))

$(BUILD)/cts.odb: $(STAMPS)/cts.hash
	$(call pnr,flow/cts.tcl,cts)

$(STAMPS)/route.hash: $(BUILD)/cts.odb FORCE
	$(call stamp,$< flow/route.tcl flow/settings/route.tcl flow/spares.tcl flow/settings/spares.tcl \
	    $(call level_settings,route spares) $(FLOW_COMMON))

$(BUILD)/route.odb: $(STAMPS)/route.hash
	$(call pnr,flow/route.tcl,route)

$(STAMPS)/eco.hash: $(BUILD)/route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/extract.tcl flow/settings/eco.tcl flow/settings/route.tcl flow/settings/cts.tcl \
	    flow/clock_tree.tcl $(call level_settings,eco route cts) $(FLOW_COMMON))

$(BUILD)/eco.odb: $(STAMPS)/eco.hash
	$(call pnr,flow/eco.tcl,eco)

$(STAMPS)/final.hash: $(BUILD)/eco.odb FORCE
	$(call stamp,$< flow/final.tcl flow/extract.tcl flow/settings/eco.tcl flow/gds.py flow/spares.tcl \
	    flow/settings/spares.tcl $(call level_settings,eco spares floorplan route) $(FLOW_COMMON))

$(BUILD)/final.gds: $(STAMPS)/final.hash
	$(call pnr,flow/final.tcl,final)
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --out $@ --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) > $(LOGS)/gds.log 2>&1

# Floorplan trials stop after global route and its repair: figures in
# reports/trial.txt, paths in reports/trial_paths.json.
TRIAL_SLACK_MAX ?= 0.5
TRIAL_PICTURE_WIDTH ?= 1600

.PHONY: trial-route
trial-route: $(BUILD)/cts.odb
	TRIAL_SLACK_MAX=$(TRIAL_SLACK_MAX) $(call pnr,scripts/trial_route.tcl,trial_route)
	cat $(BUILD)/reports/trial.txt

# ----------------------------------------------------------------------------
# Fixed outline and pins
# ----------------------------------------------------------------------------

# Written from a released final DEF and committed; the build reads only the
# committed files. Usage: make outline-table OUTLINE_DEF=path/final.def
OUTLINE_DEF ?=

.PHONY: outline-table
outline-table:
	@test -n "$(OUTLINE_DEF)" || { echo "FAIL: give OUTLINE_DEF=final.def"; exit 1; }
	$(PYTHON) scripts/outline_table.py --def $(OUTLINE_DEF) --macro $(SRAM) \
	    --settings $(LEVEL_OUTLINE) --start $(LEVEL_START)

# A derivative's outline table is derived from the strip's, and its start
# DEF is written from its own floorplan once the arrangement is chosen.
OUTLINE_NS_SHIFT := 166

.PHONY: outline-derive outline-start
outline-derive:
	$(PYTHON) scripts/outline_derive.py --strip flow/settings/outline.tcl --sites 7700 --rows 645 \
	    --ns-shift $(OUTLINE_NS_SHIFT) --out flow/settings_2x1/outline.tcl

outline-start: $(BUILD)/floorplan.odb
	$(PYTHON) scripts/outline_table.py --def $(BUILD)/floorplan.def --macro $(SRAM) --start $(LEVEL_START)

# ----------------------------------------------------------------------------
# Hand-off views and picture
# ----------------------------------------------------------------------------

views: $(BUILD)/views/cce.lef

$(STAMPS)/views.hash: $(BUILD)/final.gds FORCE
	$(call stamp,$(BUILD)/final.odb flow/views.tcl flow/view_liberty.tcl $(FLOW_COMMON))

$(BUILD)/views/cce.lef: $(STAMPS)/views.hash
	mkdir -p $(BUILD)/views
	$(call run_pnr,flow/views.tcl,$(LOGS)/views.log)
	for corner in ss tt ff; do \
	    VIEW_CORNER=$$corner $(PNR_TOOL) -exit -no_splash -threads $(THREADS) flow/view_liberty.tcl \
	        > $(LOGS)/view_$$corner.log 2>&1 || exit 1; \
	done

picture: $(BUILD)/cce.png

$(BUILD)/cce.png: $(BUILD)/final.gds flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=2400 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui flow/picture.tcl > $(LOGS)/picture.log 2>&1
	test -s $@

$(BUILD)/trial.png: flow/picture.tcl
	PICTURE_DEF=$(BUILD)/trial_route.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(TRIAL_PICTURE_WIDTH) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui flow/picture.tcl > $(LOGS)/picture_trial.log 2>&1
	test -s $@

$(BUILD)/place.png: $(BUILD)/place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=2400 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui flow/picture.tcl > $(LOGS)/picture_place.log 2>&1
	test -s $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Through global placement: the flow's own checks on the placed design.
ci-flow: $(BUILD)/place.odb
	$(PYTHON) scripts/check_placed.py --def $(BUILD)/place.def --out $(BUILD)/reports/placed_check.rpt
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place.def --settings flow/settings $(LEVEL_SETTINGS) \
	    --out $(BUILD)/reports/floorplan_check.rpt

check-floorplan: $(BUILD)/final.gds
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/final.def --settings flow/settings $(LEVEL_SETTINGS) \
	    --out $(BUILD)/reports/floorplan_final.rpt

early: $(BUILD)/place.odb
	signoff run $(LEVEL_CONFIG) --early $(BUILD)/place.def

# The SRAM read data's capture registers are clocked later on purpose
# (flow/settings/cts.tcl), and their planned lateness is not skew.
CLOCK_LATE_OFFSET := $(call level_value,clock_late_offset,cts)
CLOCK_LATE_GATES  := $(call level_list,clock_late_gates,cts)

# The pins that set sign-off's clock skew figure, from a sign-off folder
clock-skew-pairs:
	$(PYTHON) scripts/clock_skew_pairs.py $(LEVEL_SIGNOFF) --late-gates $(foreach gate,$(CLOCK_LATE_GATES),'$(gate)') \
	    --kit $(BUILD)/kit --threads $(THREADS) --work $(BUILD)/reports/clock_skew_pairs

check-clocks: $(BUILD)/final.gds
	$(PYTHON) scripts/check_clocks.py --def $(BUILD)/final.def --spef-dir $(BUILD)/spef \
	    --late-gates $(foreach gate,$(CLOCK_LATE_GATES),'$(gate)') --late-offset $(CLOCK_LATE_OFFSET) \
	    --out $(BUILD)/reports/clocks.rpt

# Power by unit and class from a sign-off run's power and activity files
POWER_RUN    ?= $(LEVEL_SIGNOFF)
POWER_LABEL  ?= the last sign-off run
POWER_OUT    ?= $(BUILD)/reports/power_budget.rst

power-budget:
	$(PYTHON) scripts/power_budget.py --run $(POWER_RUN) --netlist $(BUILD)/final.v --liberty $(LIB_TT) \
	    --label "$(POWER_LABEL)" > $(POWER_OUT).tmp && mv $(POWER_OUT).tmp $(POWER_OUT)
	@cat $(POWER_OUT)

# Revision read back from the layout's tie cells
REVISION := 0x0002

check-revision: $(BUILD)/final.gds
	$(PYTHON) scripts/revision_readback.py --netlist $(BUILD)/final.v --expect $(REVISION)

# Free spares by kind, cluster and unit within reach, and the spare map
check-spares: $(BUILD)/reports/spares.rst $(BUILD)/reports/spare_map.rst

$(BUILD)/reports/spares.rst: $(BUILD)/final.gds scripts/spare_reserve.py
	$(PYTHON) scripts/spare_reserve.py --def $(BUILD)/final.def --base $(BUILD)/final.def \
	    --lef $(CELL_LEF) $(SRAM_LEF) --settings flow/settings/spares.tcl --label "the layout" \
	    --rst $@.tmp --tsv $(BUILD)/reports/spares.tsv
	mv $@.tmp $@

$(BUILD)/reports/spare_map.rst: $(BUILD)/final.gds scripts/spare_map.py
	$(PYTHON) scripts/spare_map.py --def $(BUILD)/final.def --lef $(CELL_LEF) $(SRAM_LEF) \
	    --label "the $(LEVEL) layout" --out $@

check-macro-hold: $(BUILD)/final.gds
	$(PYTHON) scripts/check_macro_hold.py --def $(BUILD)/final.def --spef-dir $(BUILD)/spef \
	    --out $(BUILD)/reports/macro_hold.rpt

# Every check runs; the target fails if any of them failed. A release run
# records its figures with SIGNOFF_ARGS=--record.
SIGNOFF_ARGS ?=

# Both levels are signed off one after the other: side by side, the strip's
# DRC alone would come near the sign-off command's time-out. Each level's
# verdict lines are kept beside its sign-off folder and shown at the end.
ifeq ($(BOTH_LEVELS),yes)
signoff:
	$(MAKE) LEVEL=cce synth
	$(MAKE) -j2 $(addprefix layout-,$(LEVELS))
	status=0; \
	for level in $(LEVELS); do $(MAKE) LEVEL=$$level level-signoff || status=1; done; \
	echo "== verdicts"; \
	for level in $(LEVELS); do \
	    grep -h "^SIGNOFF " build/signoff/$$level.log || { echo "SIGNOFF NONE $$level: no verdict"; status=1; }; \
	done; \
	exit $$status
else
signoff: level-signoff
endif

level-signoff: final views picture
	status=0; \
	$(MAKE) check-floorplan   || status=1; \
	$(MAKE) check-clocks      || status=1; \
	$(MAKE) check-macro-hold  || status=1; \
	$(MAKE) check-scan        || status=1; \
	$(MAKE) check-xprop       || status=1; \
	$(MAKE) check-revision    || status=1; \
	$(MAKE) check-spares      || status=1; \
	mkdir -p build/signoff; \
	signoff run $(LEVEL_CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/$(LEVEL).log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_OUT      := build/ci
CI_THREADS  ?= 4

.PHONY: ci ci-function ci-early ci-2x1 ci-unit ci-pivot ci-ring ci-ihp

# Three groups side by side (scripts/ci_run.sh); a group stops at its first
# failing step. CI reads the last line.
CI_FUNCTION_THREADS ?= 6

ci:
	@scripts/ci_run.sh $(CI_OUT) $(CI_THREADS) $(CI_FUNCTION_THREADS)

ci-function:
	signoff run signoff/cce.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/function

ci-early: $(BUILD)/place.odb
	signoff run signoff/cce.toml --early $(BUILD)/place.def -j $(CI_THREADS) --out $(CI_OUT)/early

# The derivative's floorplan, placement and early checks, after the
# strip's, whose synthesis it copies
ci-2x1:
	$(MAKE) --no-print-directory LEVEL=cce_2x1 ci-flow
	signoff run signoff/cce_2x1.toml --early build/flow_2x1/place.def -j $(CI_THREADS) --out $(CI_OUT)/early_2x1

ci-unit:
	tb/unit/run.sh

ci-pivot:
	tb/unit/run_pivot.sh

ci-ring:
	tools/sim_ring_unit.sh

ci-ihp: ihp-synth
	signoff run signoff/cce_ihp.toml --only design,bench,size -j $(CI_THREADS) --out $(CI_OUT)/ihp
