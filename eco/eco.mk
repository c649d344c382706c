# Kit update ECO
# The ECO starts from the frozen routed database and leaves its own in
# build/scawtite_trg_eco, under the names of the flow's final stage. Like the
# flow, each stage hashes its inputs into a stamp and runs again only when the
# hash changes.

ECO_DIR = $(ROOT_DIR)/build/scawtite_trg_eco
ECO_WORK = $(ECO_DIR)/work
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_KIT = $(ECO_DIR)/kit_update
ECO_DONT_USE = $(ECO_KIT)/dont_use.txt
ECO_RCX_RULES = $(ECO_KIT)/rcx_patterns.rules
ECO_RCX_SLOW = $(ECO_KIT)/rcx_patterns_slow.rules
ECO_RCX_FAST = $(ECO_KIT)/rcx_patterns_fast.rules
ECO_FROZEN_DEF = $(ECO_DIR)/frozen.def
ECO_DB = $(ECO_DIR)/6_final.odb
ECO_DEF = $(ECO_DIR)/6_final.def
ECO_NETLIST = $(ECO_DIR)/6_final.v
ECO_SDC = $(ECO_DIR)/6_final.sdc
ECO_GDS = $(ECO_DIR)/6_final.gds
ECO_REPORT = $(ECO_DIR)/eco_report.txt
ECO_THREADS ?= 4

# Frozen inputs
# FROZEN_RESULTS is the folder of the frozen 6_final.odb. It defaults to the
# flow's own results, which the flow's final stage builds first.
FROZEN_RESULTS ?= $(ORFS_RESULTS)
FROZEN_DB = $(FROZEN_RESULTS)/6_final.odb
ifeq ($(abspath $(FROZEN_RESULTS)),$(abspath $(ORFS_RESULTS)))
FROZEN_BUILT = $(STAMPS)/final.done
endif

# Settings of the repair
# Hold is repaired to a margin of 40 ps. The router's extraction read hold at
# the fast corner 15 ps better than sign-off's on the frozen layout (0.062
# against 0.047 ns). Slew is repaired to 5% under the constraints' limit, for
# the same reason.
ECO_HOLD_MARGIN ?= 0.04
ECO_SLEW_MARGIN ?= 5

# Register clock pins are held to 140 ps at the typical corner, 10 ps under
# sign-off's limit, because the router and sign-off read the same clock pin
# up to 5 ps apart.
ECO_CLOCK_SLEW ?= 0.14
ECO_SETUP_MARGIN ?= 0.05
ECO_ROUNDS ?= 3

# Corner factors of sign-off's extraction
# Sign-off times the slow corner at 1.12 and the fast one at 0.88 times the
# capacitance of the kit's nominal rules.
ECO_SLOW_RC_FACTOR = 1.12
ECO_FAST_RC_FACTOR = 0.88

# Settings of every ECO session
ECO_RUN = cd $(ROOT_DIR) && KIT_UPDATE=1 SLOW_LIBS="$(SLOW_LIB_FILES)" FAST_LIBS="$(FAST_LIB_FILES)" \
    TYP_LIBS="$(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)" \
    ECO_CONSTRAINTS=$(SDC_FILE) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) ECO_DONT_USE=$(ECO_DONT_USE) \
    ECO_RCX_RULES=$(ECO_RCX_RULES) ECO_KIT_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
    ECO_SLOW_RC_FACTOR=$(ECO_SLOW_RC_FACTOR) ECO_FAST_RC_FACTOR=$(ECO_FAST_RC_FACTOR) \
    ECO_WORK=$(ECO_WORK) HOLD_PATTERN='hold*' ECO_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)" \
    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS)
ECO_PNR = $(PNR_EXE) -no_init -no_splash -threads $(ECO_THREADS) -exit

.PHONY: eco eco-kit-update

eco: $(ECO_GDS) $(ECO_REPORT)
	@cat $(ECO_REPORT)

# Kit update
# The don't-use list is derived again from the kit's slow Liberty, and must
# equal the committed copy that synthesis reads.
eco-kit-update: $(ECO_DONT_USE) $(ECO_RCX_RULES) $(ECO_RCX_SLOW) $(ECO_RCX_FAST)

$(ECO_DONT_USE): $(firstword $(SLOW_LIB_FILES)) $(ROOT_DIR)/flow/kit_update/dont_use.py \
    $(ROOT_DIR)/flow/kit_update/dont_use.txt
	@mkdir -p $(@D)
	python3 $(ROOT_DIR)/flow/kit_update/dont_use.py $< $@.tmp
	@grep -v '^#' $@.tmp > $@.cells
	@if ! grep -v '^#' $(ROOT_DIR)/flow/kit_update/dont_use.txt | cmp -s - $@.cells; then \
	    echo "eco: flow/kit_update/dont_use.txt differs from the list derived from the Liberty"; \
	    rm -f $@.tmp $@.cells; exit 1; fi
	@rm $@.cells
	@mv $@.tmp $@

# Extraction rules
# The ECO extracts once with the nominal rules of the update and scales the
# capacitance to each corner, as sign-off does with the kit's own rules.
# Sign-off takes a project's own rules as given, so its corners get files
# with the update and the corner's factor multiplied.
$(ECO_RCX_RULES): $(PLATFORM_DIR)/rcx_patterns.rules $(ROOT_DIR)/flow/kit_update/scale_rcx.py
	@mkdir -p $(@D)
	python3 $(ROOT_DIR)/flow/kit_update/scale_rcx.py $(KIT_UPDATE_CAP_SCALE) $< $@

$(ECO_RCX_SLOW): $(PLATFORM_DIR)/rcx_patterns.rules $(ROOT_DIR)/flow/kit_update/scale_rcx.py
	@mkdir -p $(@D)
	python3 $(ROOT_DIR)/flow/kit_update/scale_rcx.py \
	    $$(python3 -c 'print($(KIT_UPDATE_CAP_SCALE) * $(ECO_SLOW_RC_FACTOR))') $< $@

$(ECO_RCX_FAST): $(PLATFORM_DIR)/rcx_patterns.rules $(ROOT_DIR)/flow/kit_update/scale_rcx.py
	@mkdir -p $(@D)
	python3 $(ROOT_DIR)/flow/kit_update/scale_rcx.py \
	    $$(python3 -c 'print($(KIT_UPDATE_CAP_SCALE) * $(ECO_FAST_RC_FACTOR))') $< $@

# Replacement of the banned cells
ECO_COMMON = $(ROOT_DIR)/eco/steps.tcl $(addprefix $(ROOT_DIR)/flow/scripts/,setrc.tcl fastroute.tcl)

$(ECO_STAMPS)/replace.sha: FORCE $(FROZEN_BUILT) $(ECO_DONT_USE) $(ECO_RCX_RULES) $(ECO_RCX_SLOW) $(ECO_RCX_FAST)
	$(call stamp_inputs,$(FROZEN_DB) $(SDC_FILE) $(ECO_DONT_USE) $(ECO_RCX_RULES) $(ECO_COMMON) \
	    $(ROOT_DIR)/eco/replace.tcl,$(call stage_settings,DETAILED_ROUTE_ARGS))

$(ECO_WORK)/1_replace.odb: $(ECO_STAMPS)/replace.sha
	@mkdir -p $(@D)
	@echo "eco: replacing the banned cells of $(FROZEN_DB)"
	$(ECO_RUN) ECO_FROZEN_DB=$(FROZEN_DB) ECO_FROZEN_DEF=$(ECO_FROZEN_DEF) ECO_OUT_DB=$@ \
	    ECO_FIGURES=$(ECO_WORK)/replace.figures $(ECO_PNR) $(ROOT_DIR)/eco/replace.tcl > $(ECO_WORK)/replace.log 2>&1 \
	    || { tail -30 $(ECO_WORK)/replace.log; exit 1; }
	@cat $(ECO_WORK)/replace.figures

# Repair at the new capacitance
ECO_REPAIR_SETTINGS = $(call stage_settings,ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CLOCK_SLEW ECO_SETUP_MARGIN ECO_ROUNDS)

$(ECO_STAMPS)/repair.sha: FORCE $(ECO_STAMPS)/replace.sha
	$(call stamp_inputs,$(ECO_STAMPS)/replace.sha $(ROOT_DIR)/eco/repair.tcl,$(ECO_REPAIR_SETTINGS))

$(ECO_WORK)/2_repair.odb: $(ECO_STAMPS)/repair.sha $(ECO_WORK)/1_replace.odb
	@echo "eco: repairing timing and limits at the new capacitance"
	$(ECO_RUN) ECO_IN_DB=$(ECO_WORK)/1_replace.odb ECO_OUT_DB=$@ ECO_FIGURES=$(ECO_WORK)/repair.figures \
	    $(ECO_PNR) $(ROOT_DIR)/eco/repair.tcl > $(ECO_WORK)/repair.log 2>&1 || { tail -30 $(ECO_WORK)/repair.log; exit 1; }
	@cat $(ECO_WORK)/repair.figures

# Fill and final views
$(ECO_STAMPS)/finish.sha: FORCE $(ECO_STAMPS)/repair.sha
	$(call stamp_inputs,$(ECO_STAMPS)/repair.sha $(ROOT_DIR)/eco/finish.tcl,$(call stage_settings,FILL_CELLS))

$(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_SDC) &: $(ECO_STAMPS)/finish.sha $(ECO_WORK)/2_repair.odb
	@echo "eco: fill cells and final views"
	$(ECO_RUN) ECO_IN_DB=$(ECO_WORK)/2_repair.odb ECO_FIGURES=$(ECO_WORK)/finish.figures FILL_CELLS="$(FILL_CELLS)" \
	    ECO_DB=$(ECO_DB) ECO_DEF=$(ECO_DEF) ECO_NETLIST=$(ECO_NETLIST) ECO_SDC=$(ECO_SDC) \
	    $(ECO_PNR) $(ROOT_DIR)/eco/finish.tcl > $(ECO_WORK)/finish.log 2>&1 || { tail -30 $(ECO_WORK)/finish.log; exit 1; }
	@cat $(ECO_WORK)/finish.figures

# GDS
# Streamed by the flow's own KLayout step, with the ECO's folder as results.
ECO_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT_DIR)/flow/config.mk \
    WORK_HOME=$(ECO_WORK)/orfs RESULTS_DIR=$(ECO_DIR) OBJECTS_DIR=$(ECO_WORK)/orfs/objects \
    LOG_DIR=$(ECO_WORK)/orfs/logs REPORTS_DIR=$(ECO_WORK)/orfs/reports

$(ECO_GDS): $(ECO_DEF)
	@mkdir -p $(ECO_WORK)/orfs/logs
	cd $(ROOT_DIR) && $(ECO_ORFS_MAKE) do-klayout_tech do-klayout do-gds-merged
	mv $(ECO_DIR)/6_1_merged.gds $@

# Figures of the ECO
$(ECO_REPORT): $(ECO_DEF) $(ROOT_DIR)/eco/layout_changes.py
	@{ echo "# Kit update ECO of $(FROZEN_DB)"; \
	   cat $(ECO_WORK)/replace.figures $(ECO_WORK)/repair.figures $(ECO_WORK)/finish.figures \
	   && python3 $(ROOT_DIR)/eco/layout_changes.py $(ECO_FROZEN_DEF) $(ECO_DEF) --dont-use $(ECO_DONT_USE) \
	       --fill $(FILL_CELLS); } > $@.tmp || { rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# Whole sign-off of the ECO level, and the ECO's own checks
.PHONY: signoff-eco
signoff-eco: eco
	@verdict=0; signoff run signoff/scawtite_trg_eco.toml -j $(ECO_THREADS) || verdict=$$?; \
	$(MAKE) --no-print-directory eco-checks equiv-eco || verdict=1; \
	exit $$verdict

# Layout picture of the ECO
# OpenROAD draws it from the ECO's DEF, as for the frozen level.
ECO_PICTURE = $(ECO_DIR)/scawtite_trg_eco.png
.PHONY: picture-eco
picture-eco: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_DEF) $(ROOT_DIR)/flow/scripts/picture.tcl
	cd $(ROOT_DIR) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=800 \
	    PICTURE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	    $(VIEW_EXE) -no_init -no_splash -exit $(ROOT_DIR)/flow/scripts/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	@echo "eco: wrote $@"
