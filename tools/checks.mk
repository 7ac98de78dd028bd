# ============================================================================
# checks.mk   scan shift and reset X checks in Poppy
# ============================================================================

SIMCHECKS     ?= build/simchecks
SCAN_NETLIST  ?= $(BUILD)/final.v
XPROP_NETLIST ?= $(SCAN_NETLIST)
CHECK_THREADS ?= 2
SIM_TIMEOUT   ?= 900

export CHECK_THREADS SIM_TIMEOUT

.PHONY: check-scan check-scan-faults check-xprop check-xprop-rtl check-xprop-netlist check-xprop-faults

# layout_netlist SOURCE OUT: a Verilog netlist as it is, a DEF written out
# by laypnr. Neither builds the layout, so a missing stage fails.
layout_netlist = mkdir -p $(dir $(2)) && \
    { test -s $(1) || { echo "FAIL  no layout netlist at $(1)"; false; }; } && \
    if [[ $(1) == *.def ]]; then \
        NETLIST_DEF=$(1) NETLIST_OUT=$(2) $(PNR_TOOL) -exit -no_splash -threads $(CHECK_THREADS) \
            scripts/def_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; false; }; \
    else \
        cp $(1) $(2); \
    fi && echo "netlist  $(1)"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

check-scan:
	@$(call layout_netlist,$(SCAN_NETLIST),$(SIMCHECKS)/scan/netlist.v)
	tools/scan_sim.sh $(SIMCHECKS)/scan/netlist.v $(SIMCHECKS)/scan

# The check must fail on two faulty copies of the netlist: one flop's scan
# enable tied low (found by the shift) and two stitches swapped (found by
# the trace). Each must fail with its own message, not with a crash.
SCAN_FAULTS := $(SIMCHECKS)/scan_faults

check-scan-faults:
	@$(call layout_netlist,$(SCAN_NETLIST),$(SCAN_FAULTS)/good/netlist.v)
	$(PYTHON) scripts/scan_chains.py trace --netlist $(SCAN_FAULTS)/good/netlist.v \
	    --liberty $(LIB_TT) --out $(SCAN_FAULTS)/good > /dev/null
	$(PYTHON) scripts/scan_chains.py mutate --netlist $(SCAN_FAULTS)/good/netlist.v \
	    --chains $(SCAN_FAULTS)/good/chains.json --kind scan-enable --chain 2 --out $(SCAN_FAULTS)/enable/netlist.v
	tools/scan_sim.sh $(SCAN_FAULTS)/enable/netlist.v $(SCAN_FAULTS)/enable | tee $(SCAN_FAULTS)/enable.out; \
	    test $${PIPESTATUS[0]} -ne 0 && grep -q "^2 .*FAIL  first wrong cycle" $(SCAN_FAULTS)/enable.out
	$(PYTHON) scripts/scan_chains.py mutate --netlist $(SCAN_FAULTS)/good/netlist.v \
	    --chains $(SCAN_FAULTS)/good/chains.json --kind swap --chain 3 --out $(SCAN_FAULTS)/swap/netlist.v
	tools/scan_sim.sh $(SCAN_FAULTS)/swap/netlist.v $(SCAN_FAULTS)/swap | tee $(SCAN_FAULTS)/swap.out; \
	    test $${PIPESTATUS[0]} -ne 0 && grep -q "scan flops on no chain" $(SCAN_FAULTS)/swap.out
	@echo "PASS  the scan check failed on both faulty netlists"

# ----------------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------------

XPROP_RTL     = tools/xprop_sim.sh $(SIMCHECKS)/xprop/rtl $(RTL_FILES)
XPROP_GATES   = $(call layout_netlist,$(XPROP_NETLIST),$(SIMCHECKS)/xprop/netlist/netlist.v) && \
                tools/xprop_sim.sh $(SIMCHECKS)/xprop/netlist $(SIMCHECKS)/xprop/netlist/netlist.v

check-xprop:
	@status=0; \
	$(XPROP_RTL) || status=1; \
	$(XPROP_GATES) || status=1; \
	exit $$status

check-xprop-rtl:
	@$(XPROP_RTL)

check-xprop-netlist:
	@$(XPROP_GATES)

# The check must fail on an RTL copy whose cmp_last has no reset.
check-xprop-faults:
	$(PYTHON) scripts/xprop_mutant.py --file rtl/cce_out.sv --register cmp_last \
	    --out $(SIMCHECKS)/xprop_faults/rtl $(RTL_FILES)
	tools/xprop_sim.sh $(SIMCHECKS)/xprop_faults -f $(SIMCHECKS)/xprop_faults/rtl/files.f \
	    | tee $(SIMCHECKS)/xprop_faults/result.out; \
	    test $${PIPESTATUS[0]} -ne 0 && grep -q "cmp_last is unknown" $(SIMCHECKS)/xprop_faults/result.out
	@echo "PASS  the reset check failed on the RTL without the cmp_last reset"
