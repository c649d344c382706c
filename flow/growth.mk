# Cell growth from synthesis to the routed layout
# GROWTH_STAGES names the flow databases, as LABEL=STAGE, in which new cells
# are looked for before the routed DEF. Set it empty to skip them.

GROWTH_DIR = $(BUILD_DIR)/growth
GROWTH_TABLE = $(BUILD_DIR)/cell_growth.txt
GROWTH_NETLIST ?= $(SYNTH_DIR)/scawtite_trg.v
GROWTH_DEF ?= $(ROUTED_DEF)
GROWTH_STAGES ?= placement=3_place cts=4_cts
GROWTH_RUN ?=
GROWTH_SCRIPT = python3 $(ROOT_DIR)/flow/scripts/cell_growth.py $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))

stage_label = $(firstword $(subst =, ,$(1)))
stage_def = $(GROWTH_DIR)/$(lastword $(subst =, ,$(1))).def

.PHONY: cell-growth cell-growth-bad

GROWTH_STAGE_DEFS = $(foreach stage,$(GROWTH_STAGES),$(call stage_def,$(stage)))

# Table for the current build
# The netlist and the routed DEF are taken as they are, so that the table never
# starts the flow.
cell-growth: $(GROWTH_STAGE_DEFS)
	@mkdir -p $(GROWTH_DIR)
	@$(GROWTH_SCRIPT) --netlist $(GROWTH_NETLIST) --def $(GROWTH_DEF) $(if $(GROWTH_RUN),--run $(GROWTH_RUN)) \
	    $(foreach stage,$(GROWTH_STAGES),--stage $(call stage_label,$(stage))=$(call stage_def,$(stage))) \
	    --out $(GROWTH_TABLE)
	@echo "growth: wrote $(GROWTH_TABLE)"

# Write a stage database as DEF
$(GROWTH_STAGE_DEFS): $(GROWTH_DIR)/%.def: $(ORFS_RESULTS)/%.odb
	@mkdir -p $(@D)
	cd $(ROOT_DIR) && LAYOUT_DB=$< LAYOUT_DEF=$@ $(PNR_RUN) $(ROOT_DIR)/flow/scripts/write_def.tcl \
	    > $(GROWTH_DIR)/$*.log 2>&1 || { tail -20 $(GROWTH_DIR)/$*.log; exit 1; }

# The table must fail on a DEF it cannot parse and on a missing file
cell-growth-bad:
	@mkdir -p $(GROWTH_DIR)
	@if $(GROWTH_SCRIPT) --netlist $(GROWTH_NETLIST) --def $(ROOT_DIR)/tests/cases/growth_unparsed.def \
	    > $(GROWTH_DIR)/bad_unparsed.log 2>&1; then \
	    cat $(GROWTH_DIR)/bad_unparsed.log; echo "growth: the table was made from an unparsed DEF"; exit 1; fi
	@grep -q '^growth: FAIL: .*cannot parse the component' $(GROWTH_DIR)/bad_unparsed.log \
	    && { grep '^growth: FAIL' $(GROWTH_DIR)/bad_unparsed.log; \
	         echo "growth: the table failed on the unparsed DEF, as it must"; } \
	    || { cat $(GROWTH_DIR)/bad_unparsed.log; echo "growth: no verdict on the unparsed DEF"; exit 1; }
	@if $(GROWTH_SCRIPT) --netlist $(GROWTH_NETLIST) --def $(GROWTH_DIR)/missing.def \
	    > $(GROWTH_DIR)/bad_missing.log 2>&1; then \
	    cat $(GROWTH_DIR)/bad_missing.log; echo "growth: the table was made without a DEF"; exit 1; fi
	@grep -q '^growth: FAIL: no DEF at' $(GROWTH_DIR)/bad_missing.log \
	    && { grep '^growth: FAIL' $(GROWTH_DIR)/bad_missing.log; \
	         echo "growth: the table failed on the missing DEF, as it must"; } \
	    || { cat $(GROWTH_DIR)/bad_missing.log; echo "growth: no verdict on the missing DEF"; exit 1; }
