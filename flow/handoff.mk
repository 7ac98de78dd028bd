# ============================================================================
# handoff.mk   hand-off folder of the final layout and its read-back
# ============================================================================

HANDOFF            ?= $(LEVEL_HANDOFF)
HANDOFF_WORK       ?= build/$(notdir $(HANDOFF))-work
HANDOFF_THREADS    ?= 2
HANDOFF_TOLERANCE  ?= 0.020
HANDOFF_SIGNOFF    ?= $(LEVEL_SIGNOFF)
HANDOFF_EXTRACTION ?= signoff

# The layout and the IHP netlist are named by paths that no rule of the
# flow or of ihp.mk matches, so that the hand-off reads the files as they
# stand and never starts a rebuild of either.
HANDOFF_LAYOUT      ?= $(shell readlink -f $(BUILD))
HANDOFF_IHP_NETLIST ?= build/ihp/synth/cce_ihp.v

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_CHECK   := $(HANDOFF_WORK)/check
HANDOFF_ENV     := HANDOFF_DIR=$(HANDOFF) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT)

.PHONY: handoff handoff-check handoff-check-faults handoff-tables

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The router's own extraction (build/flow/spef) reads about 5% more wire
# capacitance than the sign-off's, and setup at ss read from it fell 0.33
# to 0.35 ns short of the sign-off's figures. The hand-off therefore
# carries the sign-off's extraction of the same layout, and
# HANDOFF_EXTRACTION=flow takes the router's.
corner_name_ss := ss_100C_1v60
corner_name_tt := tt_025C_1v80
corner_name_ff := ff_n40C_1v95

ifeq ($(HANDOFF_EXTRACTION),flow)
handoff_spef = $(HANDOFF_LAYOUT)/spef/$(1).spef
else
handoff_spef = $(HANDOFF_SIGNOFF)/parasitics/$(corner_name_$(1)).spef
handoff_same_layout = $(PYTHON) scripts/handoff_manifest.py same-layout \
                          --report $(HANDOFF_SIGNOFF)/report.json --def $(HANDOFF_LAYOUT)/final.def
endif

# ----------------------------------------------------------------------------
# Folder
# ----------------------------------------------------------------------------

HANDOFF_WRAPPERS := $(sort $(wildcard rtl/sky130/*.sv rtl/ihp/*.sv))

HANDOFF_FILES := $(HANDOFF)/cce.gds $(HANDOFF)/cce.lef $(HANDOFF)/cce.v $(HANDOFF)/cce_lvs.v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cce_$(corner).lib $(HANDOFF)/cce_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/cce_$(mode).sdc) \
                 $(HANDOFF)/cce_scan_chains.rpt $(HANDOFF)/cce_scan_chains.json $(HANDOFF)/cce_pins.rpt \
                 $(addprefix $(HANDOFF)/,$(HANDOFF_WRAPPERS)) \
                 $(HANDOFF)/ihp/cce_ihp.v $(HANDOFF)/ihp/cce_ihp.sdc

$(HANDOFF)/% $(HANDOFF_CHECK)/%: THREADS = $(HANDOFF_THREADS)
handoff-check handoff-check-faults: THREADS = $(HANDOFF_THREADS)

handoff: $(HANDOFF)/manifest.txt

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py write --dir $(HANDOFF) --layout $(HANDOFF_LAYOUT) \
	    --extraction $(HANDOFF_EXTRACTION) --signoff $(HANDOFF_SIGNOFF) --out $@
	cat $@

# Notes of a metal-only ECO for the mask shop, from the ECO layout's own
# reports (make eco-release first)
.PHONY: eco-notes
eco-notes: $(ECO_BUILD)/handoff/cce_eco_notes.rst

$(ECO_BUILD)/handoff/cce_eco_notes.rst: $(ECO_BUILD)/final.gds scripts/eco_notes.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_notes.py --digests $(BASE_DIGESTS) --base-handoff-gds $(BASE_HANDOFF_GDS) \
	    --gds $(ECO_BUILD)/final.gds --def $(ECO_BUILD)/final.def --layers $(ECO_BUILD)/reports/layers.tsv \
	    --base-def $(BASE_FLOW)/final.def --clock-nets $(ECO_BUILD)/metal/map/clock_nets.txt \
	    --spares $(ECO_BUILD)/metal/used_spares.txt --netlist $(ECO_BUILD)/final.v \
	    --revision $(REVISION) --out $@

$(HANDOFF)/cce.gds: $(HANDOFF_LAYOUT)/final.gds
	mkdir -p $(@D) $(HANDOFF_WORK)
	cp $< $@

$(HANDOFF)/cce.lef $(HANDOFF)/cce.v $(HANDOFF)/cce_lvs.v &: $(HANDOFF_LAYOUT)/final.odb flow/handoff_views.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(call run_pnr,flow/handoff_views.tcl,$(HANDOFF_WORK)/views.log)

# Each corner's timing view in a session of its own
define handoff_corner
$(HANDOFF)/cce_$(1).spef: $(call handoff_spef,$(1))
	mkdir -p $$(@D)
	$$(handoff_same_layout)
	cp $$< $$@

$(HANDOFF)/cce_$(1).lib: $(HANDOFF)/cce_$(1).spef $(HANDOFF_LAYOUT)/final.odb flow/handoff_liberty.tcl \
                         constraints/cce_func.sdc constraints/cce_common.sdc
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_CORNER=$(1) $$(call run_pnr,flow/handoff_liberty.tcl,$(HANDOFF_WORK)/liberty_$(1).log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

$(HANDOFF)/cce_%.sdc: constraints/cce_%.sdc constraints/cce_common.sdc flow/handoff_sdc.tcl $(HANDOFF)/cce.v \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cce_$(corner).spef)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_MODE=$* $(call run_pnr,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log)

$(HANDOFF)/cce_scan_chains.rpt $(HANDOFF)/cce_scan_chains.json &: $(HANDOFF)/cce.v scripts/scan_chains.py
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/scan_chains.py trace --netlist $< --liberty $(LIB_TT) --out $(HANDOFF_WORK)/scan \
	    > $(HANDOFF_WORK)/scan.log 2>&1 || { tail -5 $(HANDOFF_WORK)/scan.log; exit 1; }
	cp $(HANDOFF_WORK)/scan/chains.rpt $(HANDOFF)/cce_scan_chains.rpt
	cp $(HANDOFF_WORK)/scan/chains.json $(HANDOFF)/cce_scan_chains.json

# Pin table: every signal pin's edge, layer and place, and the straps
$(HANDOFF)/cce_pins.rpt: $(HANDOFF_LAYOUT)/final.def scripts/pin_map.py
	mkdir -p $(@D)
	$(PYTHON) scripts/pin_map.py --def $< > $@

$(HANDOFF)/rtl/%.sv: rtl/%.sv
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# IHP reference
# ----------------------------------------------------------------------------

$(HANDOFF)/ihp/cce_ihp.v: $(HANDOFF_IHP_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ihp/cce_ihp.sdc: $(HANDOFF)/ihp/cce_ihp.v constraints/cce_ihp.sdc constraints/cce_common.sdc \
                            flow/handoff_ihp_sdc.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) IHP_STD_LIB=$(IHP_STD_LIB) IHP_SRAM_LIB=$(IHP_SRAM_LIB) \
	    $(call run_pnr,flow/handoff_ihp_sdc.tcl,$(HANDOFF_WORK)/ihp_sdc.log)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Setup is read at ss and hold at ff, one mode and corner a session. The
# open timer reads the views, because the router's timer takes the early
# latency of a -reference_pin where sign-off takes the late one, which
# moved the shift mode's scan_out[7] budget by 66 ps.
define handoff_timing
	$(HANDOFF_ENV) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	    $(call run_sta,flow/handoff_timing.tcl,$(HANDOFF_CHECK)/$(1)_$(2).log)
endef

handoff-check:
	$(PYTHON) scripts/handoff_manifest.py same-layout --report $(HANDOFF_SIGNOFF)/report.json \
	    --def $(HANDOFF_LAYOUT)/final.def
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	$(HANDOFF_ENV) $(call run_pnr,flow/handoff_load.tcl,$(HANDOFF_CHECK)/load.log)
	$(call handoff_timing,func,ss)
	$(call handoff_timing,func,ff)
	$(call handoff_timing,shift,ss)
	$(call handoff_timing,shift,ff)
	$(PYTHON) scripts/handoff_compare.py --check $(HANDOFF_CHECK) --report $(HANDOFF_SIGNOFF)/report.json \
	    --layout $(HANDOFF_LAYOUT)/final.def --tolerance $(HANDOFF_TOLERANCE) --out $(HANDOFF_CHECK)/readback.rpt

# The read-back must fail on a copy of the folder whose ss SPEF is cut to
# half its length.
HANDOFF_FAULTS := $(HANDOFF)-faults

handoff-check-faults:
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)
	for file in $(HANDOFF)/*; do ln -s $$(readlink -f $$file) $(HANDOFF_FAULTS)/; done
	rm $(HANDOFF_FAULTS)/cce_ss.spef
	head -c $$(( $$(stat -c %s $(HANDOFF)/cce_ss.spef) / 2 )) $(HANDOFF)/cce_ss.spef > $(HANDOFF_FAULTS)/cce_ss.spef
	if $(MAKE) --no-print-directory handoff-check HANDOFF=$(HANDOFF_FAULTS) > $(HANDOFF_FAULTS).log 2>&1; then \
	    echo "FAIL  the read-back passed on a truncated SPEF"; exit 1; fi
	grep -m1 "syntax error" $(HANDOFF_FAULTS).log
	@echo "PASS  the read-back failed on the truncated SPEF"

# ----------------------------------------------------------------------------
# Datasheet tables
# ----------------------------------------------------------------------------

# The drop comes from the sign-off run that ran the ir check, which may be
# an earlier one than the run that judged the timing.
HANDOFF_IR ?= $(HANDOFF_SIGNOFF)

handoff-tables:
	$(PYTHON) scripts/pin_map.py --def $(HANDOFF_LAYOUT)/final.def --doc $(LEVEL_DATASHEET)
	$(PYTHON) scripts/handoff_tables.py --doc $(LEVEL_DATASHEET) --handoff $(HANDOFF) --check $(HANDOFF_CHECK) \
	    --def $(HANDOFF_LAYOUT)/final.def --clocks $(HANDOFF_LAYOUT)/reports/clocks.rpt \
	    --macro-hold $(HANDOFF_LAYOUT)/reports/macro_hold.rpt --signoff $(HANDOFF_SIGNOFF)/report.json \
	    --ir $(HANDOFF_IR)/report.json --limits signoff/$(LEVEL).limits.toml
