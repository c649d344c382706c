# Scawtite-TRG

.DEFAULT_GOAL := help

include flow/flow.mk
-include tools/equiv.mk
include checks/checks.mk

.PHONY: help ci

help:
	@echo "make ci          tests that CI runs: function, flow through placement, checks, equivalence"
	@echo "make synth       synthesis"
	@echo "make place       flow through global placement"
	@echo "make floorplan-check   floorplan and scan rules on the placed design"

# Tests that CI runs
ci: tools-check
	bash .ci/steps.sh

# Feed points of the drop analysis, from the routed layout
.PHONY: power-sources
power-sources: $(ROOT_DIR)/build/scawtite_trg/scawtite_trg.routed.def
	python3 signoff/power_sources.py $< signoff/power_sources.toml
