# Flow targets: synthesis, floorplan, placement
# A stage runs again when the content of its inputs changes. Each stage's inputs
# are hashed into a stamp file that is rewritten only when the hash changes, and
# the stage depends on that stamp, not on the inputs' dates.

ROOT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(ROOT_DIR)/build/scawtite_trg
include $(ROOT_DIR)/flow/config.mk

THREADS ?= 8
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

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT_DIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_THREADS=$(FLOW_THREADS) \
    KIT_UPDATE=$(KIT_UPDATE) $(if $(filter 1,$(KIT_UPDATE)),RCX_RULES=$(KIT_UPDATE_RCX))

# Hash a stage's inputs
# $(1) files, $(2) settings
define stamp_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's@ .*/@ @'; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

.PHONY: synth floorplan place placed-def floorplan-check floorplan-check-bad place-timing flow-versions FORCE
FORCE:

# Synthesis
SYNTH_SETTINGS = THREADS=$(THREADS) KIT_UPDATE=$(KIT_UPDATE) DONT_USE=$(PLATFORM_DONT_USE)
synth: $(SYNTH_DIR)/scawtite_trg.v

$(STAMPS)/synth.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files, give RTL_FILES or $(RTL_FILELIST)"; exit 1; }
	$(call stamp_inputs,$(RTL_FILES) $(ROOT_DIR)/tools/synth.tcl $(SDC_FILE) $(SLOW_LIB_FILES) \
	    $(ROOT_DIR)/flow/kit_update/dont_use.txt,$(SYNTH_SETTINGS))

$(SYNTH_DIR)/scawtite_trg.v: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "flow: synthesis of scawtite_trg, THREADS=$(THREADS)"
	cd $(ROOT_DIR) && SYNTH_THREADS=$(FLOW_THREADS) SYNTH_THREADS_PARAM=$(THREADS) \
	    SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	    SYNTH_DONT_USE="$(PLATFORM_DONT_USE)" KIT_UPDATE=$(KIT_UPDATE) \
	    KIT_UPDATE_DONT_USE=$(ROOT_DIR)/flow/kit_update/dont_use.txt \
	    SYNTH_SOURCES="$(RTL_FILES)" SYNTH_TOP=scawtite_trg SYNTH_SDC=$(SDC_FILE) \
	    SYNTH_REPORTS=$(SYNTH_DIR) SYNTH_NETLIST=$@.tmp \
	    $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area" $(SYNTH_DIR)/synth.log
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi
	@touch $@

# Floorplan
# Outline, pins, macros, grid and scan flip-flops.
FLOORPLAN_INPUTS = $(SYNTH_DIR)/scawtite_trg.v $(SDC_FILE) $(ROOT_DIR)/flow/config.mk \
    $(ROOT_DIR)/tools/tools.mk $(addprefix $(ROOT_DIR)/flow/scripts/, \
    outline.tcl plan.tcl pins.tcl macros.tcl pdn.tcl scan_swap.tcl tracks.tcl fastroute.tcl setrc.tcl)
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.sha: FORCE $(SYNTH_DIR)/scawtite_trg.v
	$(call stamp_inputs,$(FLOORPLAN_INPUTS),KIT_UPDATE=$(KIT_UPDATE) FLOW_THREADS=$(FLOW_THREADS))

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
PLACE_INPUTS = $(STAMPS)/floorplan.sha $(addprefix $(ROOT_DIR)/flow/scripts/,scan_stitch.tcl)
place: $(STAMPS)/place.done

$(STAMPS)/place.sha: FORCE $(STAMPS)/floorplan.sha
	$(call stamp_inputs,$(PLACE_INPUTS),PLACE)

$(STAMPS)/place.done: $(STAMPS)/place.sha $(STAMPS)/floorplan.done
	cd $(ROOT_DIR) && $(ORFS_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

# Placed DEF for the early sign-off run
placed-def: $(PLACED_DEF)

$(PLACED_DEF): $(STAMPS)/place.done
	cd $(ROOT_DIR) && PLACED_DB=$(ORFS_RESULTS)/3_3_place_gp.odb PLACED_DEF=$@ \
	    $(PNR_RUN) $(ROOT_DIR)/flow/scripts/write_def.tcl > $(BUILD_DIR)/placed_def.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/placed_def.log; exit 1; }
	@echo "flow: wrote $@"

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

flow-versions:
	@$(TOOL_VERSIONS)

# Placed timing at the slow corner
place-timing: $(STAMPS)/place.done
	cd $(ROOT_DIR) && TIMING_SLOW_LIBS="$(SLOW_LIB_FILES)" TIMING_DB=$(ORFS_RESULTS)/3_3_place_gp.odb \
	    TIMING_SDC=$(SDC_FILE) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) $(ROOT_DIR)/flow/scripts/report_timing.tcl

# The floorplan check must fail on a known bad input
floorplan-check-bad: $(STAMPS)/place.done
	@cd $(ROOT_DIR) && if CHECK_DB=$(ORFS_RESULTS)/3_3_place_gp.odb CHECK_NETLIST=$(SYNTH_DIR)/scawtite_trg.v \
	    CHECK_EDIT=$(ROOT_DIR)/tests/cases/floorplan_bad.tcl $(PNR_RUN) $(ROOT_DIR)/checks/floorplan_check.tcl; \
	    then echo "flow: the floorplan check passed a bad floorplan"; exit 1; \
	    else echo "flow: the floorplan check failed on the bad floorplan, as it must"; fi
