# Deep-history derivative: floorplan check
# The derivative's placed design is held to its own floorplan rules: four
# facing pairs, gaps, bands and pin stretches, besides the grade's rules on
# utilization, keep-outs, supplies, layers and scan chains.

DEEP_PLACED_DB = $(DEEP_DIR)/orfs/results/ihp-sg13g2/scawtite_trg/base/3_3_place_gp.odb
DEEP_NETLIST = $(DEEP_DIR)/synth/scawtite_trg.v

.PHONY: deep-floorplan-check deep-floorplan-check-bad

# Floorplan and scan check on the placed design
deep-floorplan-check: deep-place
	cd $(ROOT_DIR) && CHECK_DB=$(DEEP_PLACED_DB) CHECK_NETLIST=$(DEEP_NETLIST) \
	    $(PNR_RUN) $(ROOT_DIR)/checks/floorplan_check_deep.tcl

# The floorplan check must fail on a known bad input
deep-floorplan-check-bad: deep-place
	@cd $(ROOT_DIR) && if CHECK_DB=$(DEEP_PLACED_DB) CHECK_NETLIST=$(DEEP_NETLIST) \
	    CHECK_EDIT=$(ROOT_DIR)/tests/cases/floorplan_deep_bad.tcl $(PNR_RUN) $(ROOT_DIR)/checks/floorplan_check_deep.tcl; \
	    then echo "deep: the floorplan check passed a bad floorplan"; exit 1; \
	    else echo "deep: the floorplan check failed on the bad floorplan, as it must"; fi
