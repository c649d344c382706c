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

# Nets across the gaps and the south-west junction
# The count sorts every net that crosses the middle of each half gap, and each
# cut across the south band east of the spine, by what it carries, against
# the tracks that global routing offers there after the layer adjustments of
# flow/scripts/fastroute.tcl. The congestion picture shows the global route's
# congested gcells over the macros.
DEEP_BASE = $(DEEP_DIR)/orfs/results/ihp-sg13g2/scawtite_trg/base
DEEP_REPORTS = $(DEEP_DIR)/orfs/reports/ihp-sg13g2/scawtite_trg/base
DEEP_MACRO_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
DEEP_ADJUSTMENTS = $(shell sed -n 's/^set_global_routing_layer_adjustment \(Metal[0-9]\)-\(Metal[0-9]\) \([0-9.]*\)$$/\1=\3 \2=\3/p; s/^set_global_routing_layer_adjustment \(Metal[0-9]\) \([0-9.]*\)$$/\1=\2/p' \
    $(ROOT_DIR)/flow/scripts/fastroute.tcl)
CONGESTION_PICTURE ?= $(DEEP_DIR)/congestion.png

.PHONY: deep-crossings deep-congestion-picture
deep-crossings: deep-routed-def
	python3 $(ROOT_DIR)/flow/deep/crossings.py --def $(DEEP_ROUTED_DEF) --guide $(DEEP_BASE)/route.guide \
	    --congestion $(DEEP_REPORTS)/congestion.rpt --lef $(TECH_LEF) $(SC_LEF) $(DEEP_MACRO_LEFS) \
	    --adjustment $(DEEP_ADJUSTMENTS) --bank RM_IHPSG13_2P_1024x32_c2_bm_bist \
	    --table RM_IHPSG13_1P_256x64_c2_bm_bist --junction 400 800

deep-congestion-picture: deep-routed-def
	python3 $(ROOT_DIR)/flow/deep/congestion_picture.py --def $(DEEP_ROUTED_DEF) \
	    --congestion $(DEEP_REPORTS)/congestion.rpt --lef $(DEEP_MACRO_LEFS) --width 900 --out $(CONGESTION_PICTURE)
