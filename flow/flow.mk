# Flow targets: synthesis, floorplan, placement, clock trees, routing, GDS
# A stage runs again when the content of its inputs changes. Each stage's inputs
# are hashed into a stamp file that is rewritten only when the hash changes, and
# the stage depends on that stamp, not on the inputs' dates.

ROOT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Grade
# GRADE=150 builds the 150 MHz grade in a folder of its own (make GRADE=150
# route, or make route-150); flow/config.mk gives its clocks and kit.
GRADE ?= 115
ifeq ($(GRADE),150)
BUILD_DIR ?= $(ROOT_DIR)/build/scawtite_trg_150
else
BUILD_DIR ?= $(ROOT_DIR)/build/scawtite_trg
endif

# Settings
# A derivative with its own floorplan names its settings file, which
# includes flow/config.mk and overrides it (FLOW_CONFIG=flow/deep/config.mk).
FLOW_CONFIG ?= $(ROOT_DIR)/flow/config.mk
FLOW_CONFIG_FILES = $(sort $(ROOT_DIR)/flow/config.mk $(FLOW_CONFIG))
include $(FLOW_CONFIG)

RTL_FILELIST ?= $(ROOT_DIR)/rtl/files.f
RTL_FILES ?= $(addprefix $(ROOT_DIR)/,$(shell sed -e 's@//.*@@' -e '/^[+-]/d' $(RTL_FILELIST) 2>/dev/null))

PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
PLATFORM_DONT_USE = $(shell sed -n '/^export DONT_USE_CELLS/,/^$$/p' $(PLATFORM_DIR)/config.mk | grep -o 'sg13g2_[a-z0-9_]*')

STAMPS = $(BUILD_DIR)/stamps
SYNTH_DIR = $(BUILD_DIR)/synth
ORFS_WORK = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
PLACED_DEF = $(BUILD_DIR)/scawtite_trg.placed.def
KIT_UPDATE_RCX = $(BUILD_DIR)/kit_update/rcx_patterns.rules

ROUTED_RCX = $(BUILD_DIR)/rcx/max_rc.rules
MIN_RC_RULES = $(BUILD_DIR)/rcx/min_rc.rules
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) BUILD_DIR=$(BUILD_DIR) FLOW_THREADS=$(FLOW_THREADS) \
    GRADE=$(GRADE) KIT_UPDATE=$(KIT_UPDATE) $(if $(filter 1,$(KIT_UPDATE)),RCX_RULES=$(KIT_UPDATE_RCX)) \
    ROUTED_RCX_RULES=$(ROUTED_RCX)

# Settings of each stage
# config.mk up to its clock tree section holds the floorplan and placement.
EARLY_SETTINGS = $(shell for file in $(FLOW_CONFIG_FILES); do sed '/^\# Clock trees/,/^\# Kit update/d' $$file; done \
    | sha256sum | cut -c1-16)
stage_settings = $(foreach name,$(1),$(name)=$($(name)))
DETAIL_PLACE_SETTINGS = $(call stage_settings,CELL_PAD_IN_SITES_DETAIL_PLACEMENT SLEW_MARGIN CAP_MARGIN) \
    $(if $(GATE_PADDING),GATE_PADDING=$(GATE_PADDING)) $(if $(filter 1,$(GATE_PADDING_ALL)),GATE_PADDING_ALL=1)
CTS_SETTINGS = $(call stage_settings,CTS_CLUSTER_SIZE CTS_BUF_DISTANCE CTS_ARGS CLOCK_SLEW_SLOW SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN) \
    $(if $(HOLD_CELL_PADDING),HOLD_CELL_PADDING=$(HOLD_CELL_PADDING)) \
    $(if $(CLOCK_CELL_PADDING),CLOCK_CELL_PADDING=$(CLOCK_CELL_PADDING)) \
    $(if $(CLOCK_ARRIVAL_TARGETS),CLOCK_ARRIVAL_TARGETS=$(CLOCK_ARRIVAL_TARGETS))
GRT_SETTINGS = $(call stage_settings,MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN SKIP_INCREMENTAL_REPAIR)
ROUTE_SETTINGS = $(call stage_settings,DETAILED_ROUTE_ARGS FILL_CELLS ROUTED_HOLD_MARGIN ROUTED_SLEW_TARGET SLEW_MARGIN CAP_MARGIN) \
    $(if $(filter 1,$(ROUTED_RECOVER)),ROUTED_RECOVER=1) \
    $(if $(filter 1,$(SHIFT_HOLD_REPAIR)),$(call stage_settings,SHIFT_HOLD_REPAIR SHIFT_HOLD_MARGIN))

# Hash a stage's inputs
# $(1) files, $(2) settings. The new hash goes to a file named after the
# shell's process, because makes that run side by side check the same stamps.
define stamp_inputs
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1) | sed 's@ .*/@ @'; echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

.PHONY: synth floorplan place placed-def floorplan-check floorplan-check-bad place-timing flow-versions FORCE
.PHONY: detail-place cts grt route final gds routed-def picture stage-report
FORCE:

# Synthesis
SYNTH_SETTINGS = KIT_UPDATE=$(KIT_UPDATE) DONT_USE=$(PLATFORM_DONT_USE) $(GRADE_SETTINGS) \
    SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
    $(if $(SYNTH_CLOCK_GATE_CELL),$(call stage_settings,SYNTH_CLOCK_GATE_CELL SYNTH_CLOCK_GATE_MIN_BITS SYNTH_CLOCK_GATE_MAX_BITS SYNTH_CLOCK_GATE_EXCEPT))
synth: $(SYNTH_DIR)/scawtite_trg.v

$(STAMPS)/synth.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files, give RTL_FILES or $(RTL_FILELIST)"; exit 1; }
	$(call stamp_inputs,$(RTL_FILES) $(ROOT_DIR)/tools/synth.tcl $(SDC_FILE) $(SLOW_LIB_FILES) \
	    $(ROOT_DIR)/flow/kit_update/dont_use.txt,$(SYNTH_SETTINGS))

$(SYNTH_DIR)/scawtite_trg.v: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "flow: synthesis of scawtite_trg"
	cd $(ROOT_DIR) && SYNTH_THREADS=$(FLOW_THREADS) \
	    SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	    SYNTH_DONT_USE="$(PLATFORM_DONT_USE)" KIT_UPDATE=$(KIT_UPDATE) \
	    SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    SYNTH_CLOCK_GATE_CELL=$(SYNTH_CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) \
	    SYNTH_CLOCK_GATE_MAX_BITS=$(SYNTH_CLOCK_GATE_MAX_BITS) \
	    SYNTH_CLOCK_GATE_EXCEPT="$(SYNTH_CLOCK_GATE_EXCEPT)" \
	    KIT_UPDATE_DONT_USE=$(ROOT_DIR)/flow/kit_update/dont_use.txt \
	    SYNTH_SOURCES="$(RTL_FILES)" SYNTH_TOP=scawtite_trg SYNTH_SDC=$(SDC_FILE) \
	    SYNTH_REPORTS=$(SYNTH_DIR) SYNTH_NETLIST=$@.tmp \
	    $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area" $(SYNTH_DIR)/synth.log
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi
	@touch $@

# Floorplan
# Outline, pins, macros, grid and scan flip-flops.
# The settings of later stages are left out of its hash, so that changing one of
# them restarts the flow at its own stage.
FLOORPLAN_INPUTS = $(SYNTH_DIR)/scawtite_trg.v $(SDC_FILE) \
    $(ROOT_DIR)/tools/tools.mk $(addprefix $(ROOT_DIR)/flow/scripts/, \
    outline.tcl plan.tcl pins.tcl macros.tcl rows.tcl pdn.tcl scan_swap.tcl tracks.tcl fastroute.tcl setrc.tcl) \
    $(FLOORPLAN_OWN_SCRIPTS)
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.sha: FORCE $(SYNTH_DIR)/scawtite_trg.v
	$(call stamp_inputs,$(FLOORPLAN_INPUTS),KIT_UPDATE=$(KIT_UPDATE) FLOW_THREADS=$(FLOW_THREADS) $(EARLY_SETTINGS) $(GRADE_SETTINGS))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha $(SYNTH_DIR)/scawtite_trg.v
	@echo "flow: outline from the netlist"
	cd $(ROOT_DIR) && OUTLINE_NETLIST=$(SYNTH_DIR)/scawtite_trg.v OUTLINE_FILE=$(SYNTH_DIR)/outline.mk \
	    TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	    DESIGN_NAME=$(DESIGN_NAME) PLACE_SITE=CoreSite \
	    $(PNR_RUN) $(ROOT_DIR)/flow/scripts/outline.tcl > $(SYNTH_DIR)/outline.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/outline.log; exit 1; }
	@grep "^outline:" $(SYNTH_DIR)/outline.log
	cd $(ROOT_DIR) && $(ORFS_MAKE) do-yosys do-1_synth do-floorplan
	@touch $@

# Placement, through global placement
PLACE_INPUTS = $(STAMPS)/floorplan.sha $(addprefix $(ROOT_DIR)/flow/scripts/,global_place_start.tcl groups.tcl fanout_trees.tcl \
    inverter_trees.tcl global_place_done.tcl scan_stitch.tcl spares.tcl $(if $(filter 1,$(GATE_SCAN_ENABLE)),gate_scan_enable.tcl)) \
    $(PLACE_OWN_SCRIPTS)
place: $(STAMPS)/place.done

$(STAMPS)/place.sha: FORCE $(STAMPS)/floorplan.sha
	$(call stamp_inputs,$(PLACE_INPUTS),TREE_MIN_LOADS=$(TREE_MIN_LOADS) TREE_THROUGH_INVERTERS=$(TREE_THROUGH_INVERTERS) TREE_KEEP_NETS=$(TREE_KEEP_NETS) SPARE_CELLS=$(SPARE_CELLS) \
	    $(if $(filter 1,$(GATE_SCAN_ENABLE)),GATE_SCAN_ENABLE=1) $(if $(filter 1,$(TREE_ROOT_BUFFER)),TREE_ROOT_BUFFER=1) $(if $(TREE_KEEP_SPAN),TREE_KEEP_SPAN=$(TREE_KEEP_SPAN)) $(if $(filter 1,$(GPL_RESPREAD)),GPL_RESPREAD=1) \
	    $(if $(filter-out 0,$(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)),CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=$(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)))

$(STAMPS)/place.done: $(STAMPS)/place.sha $(STAMPS)/floorplan.done
	cd $(ROOT_DIR) && $(ORFS_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

# Placed DEF for the early sign-off run
placed-def: $(PLACED_DEF)

$(PLACED_DEF): $(STAMPS)/place.done
	cd $(ROOT_DIR) && LAYOUT_DB=$(ORFS_RESULTS)/3_3_place_gp.odb LAYOUT_DEF=$@ \
	    $(PNR_RUN) $(ROOT_DIR)/flow/scripts/write_def.tcl > $(BUILD_DIR)/placed_def.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/placed_def.log; exit 1; }
	@echo "flow: wrote $@"

# Detailed placement
# Design repair (slew, capacitance, fanout) and legalization.
detail-place: $(STAMPS)/detail_place.done

$(STAMPS)/detail_place.sha: FORCE $(STAMPS)/place.sha
	$(call stamp_inputs,$(STAMPS)/place.sha $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL),$(DETAIL_PLACE_SETTINGS))

$(STAMPS)/detail_place.done: $(STAMPS)/detail_place.sha $(STAMPS)/place.done
	cd $(ROOT_DIR) && $(ORFS_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

# Clock trees
# The tree, the SRAM clock pins on their leaves, then setup and hold repair.
CTS_INPUTS = $(STAMPS)/detail_place.sha $(addprefix $(ROOT_DIR)/flow/scripts/,cts_sram.tcl cts_repair.tcl)
cts: $(STAMPS)/cts.done

$(STAMPS)/cts.sha: FORCE $(STAMPS)/detail_place.sha
	$(call stamp_inputs,$(CTS_INPUTS),$(CTS_SETTINGS))

$(STAMPS)/cts.done: $(STAMPS)/cts.sha $(STAMPS)/detail_place.done
	cd $(ROOT_DIR) && $(ORFS_MAKE) do-4_1_cts do-4_cts
	@touch $@

# Global routing
# Antenna repair follows the route.
grt: $(STAMPS)/grt.done

$(STAMPS)/grt.sha: FORCE $(STAMPS)/cts.sha
	$(call stamp_inputs,$(STAMPS)/cts.sha,$(GRT_SETTINGS))

$(STAMPS)/grt.done: $(STAMPS)/grt.sha $(STAMPS)/cts.done
	cd $(ROOT_DIR) && $(ORFS_MAKE) do-5_1_grt
	@touch $@

# Detailed routing and fill cells
route: $(STAMPS)/route.done

$(STAMPS)/route.sha: FORCE $(STAMPS)/grt.sha $(ROUTED_RCX) $(if $(filter 1,$(SHIFT_HOLD_REPAIR)),$(MIN_RC_RULES))
	$(call stamp_inputs,$(STAMPS)/grt.sha $(POST_DETAIL_ROUTE_TCL) $(ROUTED_RCX) \
	    $(if $(filter 1,$(SHIFT_HOLD_REPAIR)),$(ROOT_DIR)/tools/shift_hold.tcl $(SHIFT_SDC) $(MIN_RC_RULES)),$(ROUTE_SETTINGS))

$(STAMPS)/route.done: $(STAMPS)/route.sha $(STAMPS)/grt.done
	cd $(ROOT_DIR) && $(ORFS_MAKE) do-5_2_route
ifeq ($(SHIFT_HOLD_REPAIR),1)
	@echo "flow: shift-mode hold repair on the routed layout"
	cd $(ROOT_DIR) && SHIFT_HOLD_DB=$(ORFS_RESULTS)/5_2_route.odb SHIFT_SDC=$(SHIFT_SDC) \
	    SLOW_LIBS="$(SLOW_LIB_FILES)" FAST_LIBS="$(FAST_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	    SHIFT_HOLD_RCX=$(MIN_RC_RULES) SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) \
	    SHIFT_HOLD_DONT_USE="$(PLATFORM_DONT_USE) $(DONT_USE_CELLS)" \
	    SHIFT_HOLD_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)" \
	    $(PNR_RUN) $(ROOT_DIR)/tools/shift_hold.tcl > $(BUILD_DIR)/shift_hold.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/shift_hold.log; exit 1; }
	@grep "^shift hold:" $(BUILD_DIR)/shift_hold.log
endif
	cd $(ROOT_DIR) && $(ORFS_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

# Final database, DEF and netlist
final: $(STAMPS)/final.done

$(STAMPS)/final.done: $(STAMPS)/route.done
	cd $(ROOT_DIR) && $(ORFS_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@touch $@

# GDS
# The layout's DEF is streamed out with the cells' and SRAMs' GDS.
GDS_FILE = $(ORFS_RESULTS)/6_final.gds
gds: $(GDS_FILE)

$(GDS_FILE): $(STAMPS)/final.done
	cd $(ROOT_DIR) && $(ORFS_MAKE) do-gds

# Routed DEF for sign-off
ROUTED_DEF = $(BUILD_DIR)/scawtite_trg.routed.def
routed-def: $(ROUTED_DEF)

$(ROUTED_DEF): $(STAMPS)/final.done
	cd $(ROOT_DIR) && LAYOUT_DB=$(ORFS_RESULTS)/6_final.odb LAYOUT_DEF=$@ \
	    $(PNR_RUN) $(ROOT_DIR)/flow/scripts/write_def.tcl > $(BUILD_DIR)/routed_def.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/routed_def.log; exit 1; }
	@echo "flow: wrote $@"

# Layout picture
# OpenROAD draws it from the routed DEF, without a display.
VIEW_EXE ?= openroad
PICTURE = $(BUILD_DIR)/scawtite_trg.png
PICTURE_WIDTH ?= 800
picture: $(PICTURE)

$(PICTURE): $(ROUTED_DEF) $(ROOT_DIR)/flow/scripts/picture.tcl
	cd $(ROOT_DIR) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    PICTURE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	    $(VIEW_EXE) -no_init -no_splash -exit $(ROOT_DIR)/flow/scripts/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/picture.log; exit 1; }
	@echo "flow: wrote $@"

# Figures of one stage
# STAGE names a database of the flow, such as 3_place or 5_1_grt. Routed
# databases are extracted; REPORT_WIRES=global estimates the others from their
# global routes, else from the placement.
STAGE ?= 3_place
REPORT_WIRES ?= placement
PATHS_COUNT ?= 5
stage-report: $(ROUTED_RCX)
	cd $(ROOT_DIR) && REPORT_DB=$(ORFS_RESULTS)/$(STAGE).odb REPORT_SDC=$(SDC_FILE) \
	    SLOW_LIBS="$(SLOW_LIB_FILES)" FAST_LIBS="$(FAST_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) HOLD_PATTERN='hold*' \
	    TECH_LEF=$(TECH_LEF) REPORT_RCX=$(ROUTED_RCX) REPORT_WIRES=$(REPORT_WIRES) \
	    $(PNR_RUN) $(ROOT_DIR)/flow/scripts/report_stage.tcl

# Floorplan and scan check on the placed design
floorplan-check: $(STAMPS)/place.done
	cd $(ROOT_DIR) && CHECK_DB=$(ORFS_RESULTS)/3_3_place_gp.odb CHECK_NETLIST=$(SYNTH_DIR)/scawtite_trg.v \
	    $(PNR_RUN) $(ROOT_DIR)/checks/floorplan_check.tcl

# Kit update extraction rules
$(KIT_UPDATE_RCX): $(PLATFORM_DIR)/rcx_patterns.rules $(ROOT_DIR)/flow/kit_update/scale_rcx.py
	@mkdir -p $(@D)
	python3 $(ROOT_DIR)/flow/kit_update/scale_rcx.py $(KIT_UPDATE_CAP_SCALE) $< $@

ifeq ($(KIT_UPDATE),1)
$(STAMPS)/floorplan.done: $(KIT_UPDATE_RCX)
endif

# Sign-off's extraction rules on the updated kit
# Sign-off takes a project's own rules as given, so its slow and fast corners
# get the update's rules with the corner's factor multiplied in.
KIT_UPDATE_RCX_SLOW = $(BUILD_DIR)/kit_update/rcx_patterns_slow.rules
KIT_UPDATE_RCX_FAST = $(BUILD_DIR)/kit_update/rcx_patterns_fast.rules
.PHONY: kit-update-rules
kit-update-rules: $(KIT_UPDATE_RCX) $(KIT_UPDATE_RCX_SLOW) $(KIT_UPDATE_RCX_FAST)

$(KIT_UPDATE_RCX_SLOW): $(PLATFORM_DIR)/rcx_patterns.rules $(ROOT_DIR)/flow/kit_update/scale_rcx.py
	@mkdir -p $(@D)
	python3 $(ROOT_DIR)/flow/kit_update/scale_rcx.py \
	    $$(python3 -c 'print($(KIT_UPDATE_CAP_SCALE) * $(MAX_RC_SCALE))') $< $@

$(KIT_UPDATE_RCX_FAST): $(PLATFORM_DIR)/rcx_patterns.rules $(ROOT_DIR)/flow/kit_update/scale_rcx.py
	@mkdir -p $(@D)
	python3 $(ROOT_DIR)/flow/kit_update/scale_rcx.py \
	    $$(python3 -c 'print($(KIT_UPDATE_CAP_SCALE) * $(MIN_RC_SCALE))') $< $@

# Maximum-RC extraction rules for the routed repair
# Sign-off times the slow corner with wire capacitance 1.12 times the rules'
# (and the fast corner with 0.88 times). The routed repair, which binds slew and
# setup at the slow corner, extracts with the same scaling.
# Minimum-RC rules, as sign-off's fast corner extracts
$(MIN_RC_RULES): $(if $(filter 1,$(KIT_UPDATE)),$(KIT_UPDATE_RCX),$(PLATFORM_DIR)/rcx_patterns.rules) \
    $(ROOT_DIR)/flow/kit_update/scale_rcx.py
	@mkdir -p $(@D)
	python3 $(ROOT_DIR)/flow/kit_update/scale_rcx.py $(MIN_RC_SCALE) $< $@

$(ROUTED_RCX): $(if $(filter 1,$(KIT_UPDATE)),$(KIT_UPDATE_RCX),$(PLATFORM_DIR)/rcx_patterns.rules) \
    $(ROOT_DIR)/flow/kit_update/scale_rcx.py
	@mkdir -p $(@D)
	python3 $(ROOT_DIR)/flow/kit_update/scale_rcx.py $(MAX_RC_SCALE) $< $@

flow-versions:
	@$(TOOL_VERSIONS)

# Placed timing at the slow corner
# PLACE_TIMING_STAGE names another database of placement, such as 3_place
PLACE_TIMING_STAGE ?= 3_3_place_gp
place-timing: $(STAMPS)/place.done
	cd $(ROOT_DIR) && TIMING_SLOW_LIBS="$(SLOW_LIB_FILES)" TIMING_DB=$(ORFS_RESULTS)/$(PLACE_TIMING_STAGE).odb TECH_LEF=$(TECH_LEF) \
	    TIMING_SDC=$(SDC_FILE) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) $(ROOT_DIR)/flow/scripts/report_timing.tcl

# The floorplan check must fail on a known bad input
floorplan-check-bad: $(STAMPS)/place.done
	@cd $(ROOT_DIR) && if CHECK_DB=$(ORFS_RESULTS)/3_3_place_gp.odb CHECK_NETLIST=$(SYNTH_DIR)/scawtite_trg.v \
	    CHECK_EDIT=$(ROOT_DIR)/tests/cases/floorplan_bad.tcl $(PNR_RUN) $(ROOT_DIR)/checks/floorplan_check.tcl; \
	    then echo "flow: the floorplan check passed a bad floorplan"; exit 1; \
	    else echo "flow: the floorplan check failed on the bad floorplan, as it must"; fi

# Worst paths of one stage at the slow corner, in full
paths-report: $(ROUTED_RCX)
	cd $(ROOT_DIR) && REPORT_DB=$(ORFS_RESULTS)/$(STAGE).odb REPORT_SDC=$(SDC_FILE) \
	    SLOW_LIBS="$(SLOW_LIB_FILES)" FAST_LIBS="$(FAST_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    REPORT_RCX=$(ROUTED_RCX) REPORT_WIRES=$(REPORT_WIRES) PATHS_COUNT=$(PATHS_COUNT) TECH_LEF=$(TECH_LEF) \
	    $(PNR_RUN) $(ROOT_DIR)/flow/scripts/report_paths.tcl

# Spare cell table for the integration notes
SPARE_TABLE = $(BUILD_DIR)/spares.rst
.PHONY: spare-table spare-table-bad
spare-table: $(SPARE_TABLE)

$(SPARE_TABLE): $(ROUTED_DEF) $(ROOT_DIR)/flow/scripts/spare_table.py
	@mkdir -p $(@D)
	python3 $(ROOT_DIR)/flow/scripts/spare_table.py --lef $(SC_LEF) $< $@

# The spare table must fail on a spare input left floating
SPARE_BAD = $(BUILD_DIR)/spare_floating
spare-table-bad:
	@mkdir -p $(BUILD_DIR)
	@if python3 $(ROOT_DIR)/flow/scripts/spare_table.py --lef $(SC_LEF) \
	    $(ROOT_DIR)/tests/cases/spare_floating.def $(SPARE_BAD).rst > $(SPARE_BAD).log 2>&1; then \
	    echo "flow: the spare table passed a floating spare input"; exit 1; \
	elif grep -q '^spare_table: unconnected input spare_0_nand2_0/B$$' $(SPARE_BAD).log; then \
	    echo "flow: the spare table failed on the floating spare input, as it must"; \
	else cat $(SPARE_BAD).log; echo "flow: the spare table did not reach a verdict on the floating spare input"; exit 1; fi
