# ============================================================================
# ihp.mk   IHP reference synthesis and equivalence targets
# ============================================================================

# The equivalence checker refuses paths through symbolic links, and build/
# is one, so every IHP path is taken through its real folder. IHP_DIR
# names another folder under build/ for a trial.
IHP_DIR       ?= ihp
IHP_BUILD     := $(shell readlink -f build)/$(IHP_DIR)
IHP_THREADS   ?= 4
IHP_EFFORT    ?= high

IHP_RTL       := rtl/cce_pkg.sv $(filter-out rtl/cce_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                 $(sort $(wildcard rtl/ihp/*.sv))
IHP_SDC       := constraints/cce_ihp.sdc
IHP_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_STD_LIB   := $(IHP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IHP_SRAM_LIB  := $(IHP_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
IHP_NETLIST   := $(IHP_BUILD)/synth/cce_ihp.v

.PHONY: ihp-synth ihp-equiv ihp-sta

# ----------------------------------------------------------------------------
# Synthesis at 120 MHz, slow_1p08V_125C
# ----------------------------------------------------------------------------

ihp-synth: $(IHP_NETLIST)

$(IHP_NETLIST): $(IHP_RTL) $(IHP_SDC) constraints/cce_common.sdc tools/synth_ihp.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	THREADS=$(IHP_THREADS) SYNTH_EFFORT=$(IHP_EFFORT) IHP_OUT=$(@D) IHP_SDC=$(IHP_SDC) \
	RTL_FILES="$(IHP_RTL)" gatesyn tools/synth_ihp.tcl > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	test -s $@

# ----------------------------------------------------------------------------
# Equivalence of the netlist with the RTL
# ----------------------------------------------------------------------------

# The job runs in its own folder with its inputs in in/ below it. Only
# exit 0 is a pass.
ihp-equiv: $(IHP_NETLIST)
	rm -rf $(IHP_BUILD)/equiv
	mkdir -p $(IHP_BUILD)/equiv/in
	gatesyn ref --top cce --lib $(IHP_STD_LIB) --lib $(IHP_SRAM_LIB) \
	    --findings $(IHP_BUILD)/equiv/ref_findings.txt -o $(IHP_BUILD)/equiv/in/ref.v $(IHP_RTL) \
	    > $(IHP_BUILD)/equiv/ref.log 2>&1 || { tail -n 30 $(IHP_BUILD)/equiv/ref.log; exit 1; }
	cp $(IHP_NETLIST) $(IHP_BUILD)/equiv/in/cce_ihp.v
	cp -r $(IHP_BUILD)/synth/stages $(IHP_BUILD)/equiv/in/stages
	sed -e 's|@STDCELL_LIB@|$(IHP_STD_LIB)|' -e 's|@SRAM_LIB@|$(IHP_SRAM_LIB)|' \
	    tools/ihp_equiv.yaml > $(IHP_BUILD)/equiv/job.yaml
	cd $(IHP_BUILD)/equiv && eqcheck --config job.yaml

# ----------------------------------------------------------------------------
# Static timing of the netlist, slow_1p08V_125C, ideal clocks
# ----------------------------------------------------------------------------

# IHP_WIRE is none (pin loads alone) or a wire load model of the library.
IHP_WIRE      ?= none
IHP_STA_OUT   := $(IHP_BUILD)/sta/$(IHP_WIRE)

ihp-sta: $(IHP_NETLIST)
	rm -rf $(IHP_STA_OUT)
	mkdir -p $(IHP_STA_OUT)
	IHP_STA_OUT=$(IHP_STA_OUT) IHP_NETLIST=$(IHP_NETLIST) IHP_SDC=$(IHP_SDC) IHP_WIRE=$(IHP_WIRE) \
	IHP_STD_LIB=$(IHP_STD_LIB) IHP_SRAM_LIB=$(IHP_SRAM_LIB) \
	    sta -no_init -no_splash -threads $(IHP_THREADS) -exit scripts/ihp_sta.tcl > $(IHP_STA_OUT)/sta.log 2>&1 \
	    || { tail -n 30 $(IHP_STA_OUT)/sta.log; exit 1; }
	cat $(IHP_STA_OUT)/summary.txt
