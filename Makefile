# Scawtite-TRG

.DEFAULT_GOAL := help

include flow/flow.mk
include eco/eco.mk
-include tools/equiv.mk
include checks/checks.mk

.PHONY: help ci signoff

help:
	@echo "make ci          tests that CI runs: function, flow through placement, checks, equivalence"
	@echo "make synth       synthesis"
	@echo "make place       flow through global placement"
	@echo "make floorplan-check   floorplan and scan rules on the placed design"
	@echo "make signoff     the level to GDS, the whole sign-off and the own checks on it"
	@echo "make eco         the kit update ECO on the frozen routed database (FROZEN_RESULTS names its folder)"
	@echo "make signoff-eco the whole sign-off of the ECO level and its own checks"

# Tests that CI runs
ci: tools-check
	bash .ci/steps.sh

# Feed points of the drop analysis, from the routed layout
.PHONY: power-sources
power-sources: $(ROOT_DIR)/build/scawtite_trg/scawtite_trg.routed.def
	python3 signoff/power_sources.py $< signoff/power_sources.toml

# Whole sign-off of the routed level, and the project's own checks on it
FINAL_DIR = $(ROOT_DIR)/build/scawtite_trg/orfs/results/ihp-sg13g2/scawtite_trg/base
signoff: route gds routed-def picture
	python3 signoff/power_sources.py $(ROOT_DIR)/build/scawtite_trg/scawtite_trg.routed.def signoff/power_sources.toml
	@verdict=0; signoff run signoff/scawtite_trg.toml || verdict=$$?; \
	$(MAKE) --no-print-directory checks SCAN_NETLIST=$(FINAL_DIR)/6_final.v \
	    RESET_NETLIST=$(FINAL_DIR)/6_final.v CHECK_LAYOUT=$(FINAL_DIR)/6_final.odb || verdict=1; \
	exit $$verdict
