# Metal-only revision of the 150 MHz grade
# The three drop counts stop at 0xFFFF. The RTL, model and bench changes are
# patches that apply to copies under build/, so rtl/, model/ and tb/ stay as
# released. The layout change is a script on the grade's routed database that
# rewires its spare cells.

REVISION_LEVEL = scawtite_trg_150_eco
REVISION_DIR = $(ROOT_DIR)/build/$(REVISION_LEVEL)
REVISION_SRC = $(REVISION_DIR)/src
REVISION_STAMPS = $(REVISION_DIR)/stamps
REVISION_PATCHES = $(addprefix $(ROOT_DIR)/eco/saturate/,rtl.patch model.patch tb.patch)
REVISION_SOURCES = $(shell cd $(ROOT_DIR) && git ls-files rtl model tb 2>/dev/null || find rtl model tb -type f)
# Spare inputs that the rewiring keeps on a tie net
# Each MUX2 gates an increment enable, so its other data input stays low.
REVISION_SPARE_TIED = spare_0_mux2_0/A1 spare_2_mux2_0/A0 spare_3_mux2_0/A1
REVISION_RTL = $(addprefix $(REVISION_SRC)/,$(shell sed -e 's@//.*@@' -e '/^[+-]/d' $(ROOT_DIR)/rtl/files.f))

.PHONY: revision-src revision-synth

# Patched copies
# The copy is made again whenever a released source or a patch changes.
revision-src: $(REVISION_STAMPS)/src.done

$(REVISION_STAMPS)/src.sha: FORCE
	$(call stamp_inputs,$(addprefix $(ROOT_DIR)/,$(REVISION_SOURCES)) $(wildcard $(REVISION_PATCHES)),)

$(REVISION_STAMPS)/src.done: $(REVISION_STAMPS)/src.sha
	@rm -rf $(REVISION_SRC) && mkdir -p $(REVISION_SRC)
	@cd $(ROOT_DIR) && tar cf - $(REVISION_SOURCES) | tar xf - -C $(REVISION_SRC)
	@for patch in $(REVISION_PATCHES); do \
	    if [ ! -f $$patch ]; then echo "revision: $$patch is missing"; exit 1; fi; \
	    echo "revision: applying $$(basename $$patch)"; \
	    patch --quiet --forward --batch -p1 -d $(REVISION_SRC) < $$patch || exit 1; \
	done
	@if find $(REVISION_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	    echo "revision: a patch left rejected or fuzzed hunks"; exit 1; fi
	@touch $@

# Synthesis of the patched RTL
# The grade's own synthesis settings on the updated kit, in the revision's folder.
# Its netlist is what sign-off proves the revised layout against.
REVISION_SYNTH = $(REVISION_DIR)/synth/scawtite_trg.v
revision-synth: $(REVISION_STAMPS)/src.done
	$(MAKE) --no-print-directory GRADE=150 BUILD_DIR=$(REVISION_DIR) RTL_FILES="$(REVISION_RTL)" synth

# Layout
# The stages run on the grade's routed database in a make of the grade, so
# that the grade's clocks, kit update and results folder apply. Each stage
# hashes its inputs, as the flow's stages do.
REVISION_WORK = $(REVISION_DIR)/work
REVISION_DB = $(REVISION_DIR)/6_final.odb
REVISION_DEF = $(REVISION_DIR)/6_final.def
REVISION_NETLIST = $(REVISION_DIR)/6_final.v
REVISION_SDC = $(REVISION_DIR)/6_final.sdc
REVISION_GDS = $(REVISION_DIR)/6_final.gds
REVISION_THREADS ?= 8
.PHONY: revision revision-rewire revision-layout

revision: $(REVISION_STAMPS)/src.done
	@$(MAKE) --no-print-directory GRADE=150 revision-layout

revision-rewire: $(REVISION_STAMPS)/src.done
	@$(MAKE) --no-print-directory GRADE=150 $(REVISION_WORK)/1_rewire.odb

ifeq ($(GRADE),150)
REVISION_START_DB = $(ORFS_RESULTS)/6_final.odb
REVISION_RUN = cd $(ROOT_DIR) && KIT_UPDATE=1 SLOW_LIBS="$(SLOW_LIB_FILES)" FAST_LIBS="$(FAST_LIB_FILES)" \
    TYP_LIBS="$(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)" \
    ECO_CONSTRAINTS=$(SDC_FILE) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
    ECO_DONT_USE=$(ROOT_DIR)/flow/kit_update/dont_use.txt ECO_RCX_RULES=$(KIT_UPDATE_RCX) \
    ECO_SLOW_RC_FACTOR=$(MAX_RC_SCALE) ECO_FAST_RC_FACTOR=$(MIN_RC_SCALE) ECO_CLOCK_SLEW=0.14 \
    ECO_WORK=$(REVISION_WORK) ECO_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)"
REVISION_PNR = $(PNR_EXE) -no_init -no_splash -threads $(REVISION_THREADS) -exit

# Rewire the spares
$(REVISION_STAMPS)/rewire.sha: FORCE $(STAMPS)/final.done $(KIT_UPDATE_RCX)
	$(call stamp_inputs,$(REVISION_START_DB) $(SDC_FILE) $(KIT_UPDATE_RCX) $(ROOT_DIR)/eco/steps.tcl \
	    $(ROOT_DIR)/eco/saturate/rewire.tcl $(addprefix $(ROOT_DIR)/flow/scripts/,setrc.tcl fastroute.tcl),$(GRADE_SETTINGS))

$(REVISION_WORK)/1_rewire.odb: $(REVISION_STAMPS)/rewire.sha
	@mkdir -p $(@D)
	@echo "revision: rewiring spares of $(REVISION_START_DB)"
	$(REVISION_RUN) REVISION_START_DB=$(REVISION_START_DB) REVISION_OUT_DB=$@ ECO_FIGURES=$(REVISION_WORK)/rewire.figures \
	    $(REVISION_PNR) $(ROOT_DIR)/eco/saturate/rewire.tcl > $(REVISION_WORK)/rewire.log 2>&1 \
	    || { tail -30 $(REVISION_WORK)/rewire.log; exit 1; }
	@cat $(REVISION_WORK)/rewire.figures

# Route and write the views
$(REVISION_STAMPS)/route.sha: FORCE $(REVISION_STAMPS)/rewire.sha
	$(call stamp_inputs,$(REVISION_STAMPS)/rewire.sha $(ROOT_DIR)/eco/saturate/route.tcl,$(call stage_settings,DETAILED_ROUTE_ARGS))

$(REVISION_DB) $(REVISION_DEF) $(REVISION_NETLIST) $(REVISION_SDC) &: $(REVISION_STAMPS)/route.sha $(REVISION_WORK)/1_rewire.odb
	@echo "revision: routing the new nets"
	$(REVISION_RUN) REVISION_IN_DB=$(REVISION_WORK)/1_rewire.odb ECO_FIGURES=$(REVISION_WORK)/route.figures \
	    REVISION_DB=$(REVISION_DB) REVISION_DEF=$(REVISION_DEF) REVISION_NETLIST=$(REVISION_NETLIST) REVISION_SDC=$(REVISION_SDC) \
	    $(REVISION_PNR) $(ROOT_DIR)/eco/saturate/route.tcl > $(REVISION_WORK)/route.log 2>&1 \
	    || { tail -30 $(REVISION_WORK)/route.log; exit 1; }
	@cat $(REVISION_WORK)/route.figures

# GDS
# Streamed by the flow's own KLayout step, with the revision's folder as results.
REVISION_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT_DIR)/flow/config.mk \
    GRADE=150 KIT_UPDATE=1 WORK_HOME=$(REVISION_WORK)/orfs RESULTS_DIR=$(REVISION_DIR) \
    OBJECTS_DIR=$(REVISION_WORK)/orfs/objects LOG_DIR=$(REVISION_WORK)/orfs/logs REPORTS_DIR=$(REVISION_WORK)/orfs/reports

$(REVISION_GDS): $(REVISION_DEF)
	@mkdir -p $(REVISION_WORK)/orfs/logs
	cd $(ROOT_DIR) && $(REVISION_ORFS_MAKE) do-klayout_tech do-klayout do-gds-merged
	mv $(REVISION_DIR)/6_1_merged.gds $@

# Layout picture
REVISION_PICTURE = $(REVISION_DIR)/$(REVISION_LEVEL).png
$(REVISION_PICTURE): $(REVISION_DEF) $(ROOT_DIR)/flow/scripts/picture.tcl
	cd $(ROOT_DIR) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=560 \
	    PICTURE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	    $(VIEW_EXE) -no_init -no_splash -exit $(ROOT_DIR)/flow/scripts/picture.tcl > $(REVISION_DIR)/picture.log 2>&1 \
	    || { tail -20 $(REVISION_DIR)/picture.log; exit 1; }
	@echo "revision: wrote $@"

revision-layout: $(REVISION_DB) $(REVISION_GDS) $(REVISION_PICTURE)
endif

# Equivalence with the released RTL
# As a record, sign-off's equiv and rtl compare the revision with the released
# RTL and the grade's synthesis. Both must fail on every bit of the three counts
# and the two Gray copies, and on nothing else.
REVISION_RECORD = $(ROOT_DIR)/build/signoff/revision_released
.PHONY: revision-record revision-record-bad

revision-record: revision
	@echo "revision: equiv and rtl against the released RTL, in $(REVISION_RECORD)"
	@cd $(ROOT_DIR) && signoff run signoff/$(REVISION_LEVEL).toml --only equiv,rtl -D rtl=scawtite_trg_150 \
	    --out $(REVISION_RECORD) -j 2 > $(REVISION_DIR)/record.log 2>&1 || true
	@grep -E '^(PASS|FAIL|SIGNOFF)' $(REVISION_DIR)/record.log
	@python3 $(ROOT_DIR)/checks/revision_points.py $(REVISION_RECORD)/equiv/points.txt \
	    --undecided $(REVISION_RECORD)/rtl/points.txt

revision-record-bad:
	@test -f $(REVISION_RECORD)/equiv/points.txt || { echo "revision: run make revision-record first"; exit 1; }
	@{ cat $(REVISION_RECORD)/equiv/points.txt; echo "differs registers status.trigger_count[3]"; } \
	    > $(REVISION_DIR)/points_extra.txt
	@if python3 $(ROOT_DIR)/checks/revision_points.py $(REVISION_DIR)/points_extra.txt; then \
	    echo "revision: the point list passed with a trigger count bit among the differences"; exit 1; \
	else echo "revision: the point list failed on a trigger count bit among the differences, as it must"; fi
