# Hand-off views for chip integration
# Each level's views come from the routed DEF that its sign-off run judged, and
# from that run's parasitics and reports. The flow is not run from here, so build
# and sign off the level first, or point its HANDOFF_<LEVEL>_* variables at
# another layout and run folder.

HANDOFF_DIR ?= $(ROOT_DIR)/build/handoff
HANDOFF_LEVELS ?= frozen eco grade150 grade150eco grade150lp deep
HANDOFF_THREADS ?= 4
HANDOFF_RUN = $(PNR_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SCRIPTS = $(ROOT_DIR)/flow/handoff
HANDOFF_STEP = bash $(HANDOFF_SCRIPTS)/step.sh
HANDOFF_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
PIN_ORDER = $(ROOT_DIR)/doc/pin_order.txt

# Frozen level
HANDOFF_FROZEN_DEF ?= $(ROUTED_DEF)
HANDOFF_FROZEN_NETLIST ?= $(ORFS_RESULTS)/6_final.v
HANDOFF_FROZEN_GDS ?= $(GDS_FILE)
HANDOFF_FROZEN_CHAINS ?= $(SCAN_CHAIN_REPORT)
HANDOFF_FROZEN_SIGNOFF ?= $(ROOT_DIR)/build/signoff/scawtite_trg

# ECO level
# The ECO keeps every scan flop and lockup latch in place, so its chains are the
# frozen level's.
HANDOFF_ECO_DEF ?= $(ECO_DEF)
HANDOFF_ECO_NETLIST ?= $(ECO_NETLIST)
HANDOFF_ECO_GDS ?= $(ECO_GDS)
HANDOFF_ECO_CHAINS ?= $(SCAN_CHAIN_REPORT)
HANDOFF_ECO_SIGNOFF ?= $(ROOT_DIR)/build/signoff/scawtite_trg_eco

# 150 MHz grade
# Every functional clock of the 115 MHz grade times 150/115, on the updated kit,
# in the same outline and pins, built with GRADE=150 into a folder of its own.
# Its functional constraints are read at its clocks: HANDOFF_GRADE150_CLOCKS,
# taken from the func mode of its sign-off configuration, reach every step that
# reads constraints/func.sdc, and its func.sdc is written out with them and
# checked against the clocks that its sign-off run timed.
HANDOFF_GRADE150_BUILD ?= $(ROOT_DIR)/build/scawtite_trg_150
HANDOFF_GRADE150_DEF ?= $(HANDOFF_GRADE150_BUILD)/scawtite_trg.routed.def
HANDOFF_GRADE150_NETLIST ?= $(HANDOFF_GRADE150_BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_final.v
HANDOFF_GRADE150_GDS ?= $(HANDOFF_GRADE150_BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_final.gds
HANDOFF_GRADE150_CHAINS ?= $(HANDOFF_GRADE150_BUILD)/scan_chains.txt
HANDOFF_GRADE150_SIGNOFF ?= $(ROOT_DIR)/build/signoff/scawtite_trg_150
HANDOFF_GRADE150_CONFIG ?= $(ROOT_DIR)/signoff/scawtite_trg_150.toml
# Read once, and only by a step that needs them
HANDOFF_GRADE150_CLOCKS ?= $(eval HANDOFF_GRADE150_CLOCKS := $(shell python3 $(HANDOFF_SCRIPTS)/grade_sdc.py \
    --settings-of $(HANDOFF_GRADE150_CONFIG) --mode func))$(HANDOFF_GRADE150_CLOCKS)

# Metal-only revision of the 150 MHz grade
# The grade's routed database with spare cells rewired, signed off at the
# grade's clocks. Every scan flop and lockup latch stays where the grade has it,
# so its chains are the grade's.
HANDOFF_GRADE150ECO_BUILD ?= $(ROOT_DIR)/build/scawtite_trg_150_eco
HANDOFF_GRADE150ECO_DEF ?= $(HANDOFF_GRADE150ECO_BUILD)/6_final.def
HANDOFF_GRADE150ECO_NETLIST ?= $(HANDOFF_GRADE150ECO_BUILD)/6_final.v
HANDOFF_GRADE150ECO_GDS ?= $(HANDOFF_GRADE150ECO_BUILD)/6_final.gds
HANDOFF_GRADE150ECO_CHAINS ?= $(HANDOFF_GRADE150_CHAINS)
HANDOFF_GRADE150ECO_SIGNOFF ?= $(ROOT_DIR)/build/signoff/scawtite_trg_150_eco
HANDOFF_GRADE150ECO_CONFIG ?= $(ROOT_DIR)/signoff/scawtite_trg_150_eco.toml
HANDOFF_GRADE150ECO_CLOCKS ?= $(eval HANDOFF_GRADE150ECO_CLOCKS := $(shell python3 $(HANDOFF_SCRIPTS)/grade_sdc.py \
    --settings-of $(HANDOFF_GRADE150ECO_CONFIG) --mode func))$(HANDOFF_GRADE150ECO_CLOCKS)

# Low-power respin of the 150 MHz grade
# A layout of its own at the grade's clocks, with chains traced by its own flow.
HANDOFF_GRADE150LP_BUILD ?= $(ROOT_DIR)/build/scawtite_trg_150_lp
HANDOFF_GRADE150LP_DEF ?= $(HANDOFF_GRADE150LP_BUILD)/scawtite_trg.routed.def
HANDOFF_GRADE150LP_NETLIST ?= $(HANDOFF_GRADE150LP_BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_final.v
HANDOFF_GRADE150LP_GDS ?= $(HANDOFF_GRADE150LP_BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_final.gds
HANDOFF_GRADE150LP_CHAINS ?= $(HANDOFF_GRADE150LP_BUILD)/scan_chains.txt
HANDOFF_GRADE150LP_SIGNOFF ?= $(ROOT_DIR)/build/signoff/scawtite_trg_150_lp
HANDOFF_GRADE150LP_CONFIG ?= $(ROOT_DIR)/signoff/scawtite_trg_150_lp.toml
HANDOFF_GRADE150LP_CLOCKS ?= $(eval HANDOFF_GRADE150LP_CLOCKS := $(shell python3 $(HANDOFF_SCRIPTS)/grade_sdc.py \
    --settings-of $(HANDOFF_GRADE150LP_CONFIG) --mode func))$(HANDOFF_GRADE150LP_CLOCKS)

# Deep-history derivative
# A layout of its own at the grade's sample and lite clocks and a 100 MHz
# readout clock, in an outline of its own with the grade's ports in the grade's
# order. It reads the 1,024-word banks that its flow placed, and its pins are
# held to the pin order that its flow wrote at the floorplan.
HANDOFF_DEEP_BUILD ?= $(DEEP_DIR)
HANDOFF_DEEP_DEF ?= $(HANDOFF_DEEP_BUILD)/scawtite_trg.routed.def
HANDOFF_DEEP_NETLIST ?= $(HANDOFF_DEEP_BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_final.v
HANDOFF_DEEP_GDS ?= $(HANDOFF_DEEP_BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_final.gds
HANDOFF_DEEP_CHAINS ?= $(HANDOFF_DEEP_BUILD)/scan_chains.txt
HANDOFF_DEEP_PIN_ORDER ?= $(HANDOFF_DEEP_BUILD)/pin_order.txt
HANDOFF_DEEP_SIGNOFF ?= $(ROOT_DIR)/build/signoff/$(DEEP_LEVEL)
HANDOFF_DEEP_CONFIG ?= $(ROOT_DIR)/signoff/$(DEEP_LEVEL).toml
HANDOFF_DEEP_CLOCKS ?= $(eval HANDOFF_DEEP_CLOCKS := $(shell python3 $(HANDOFF_SCRIPTS)/grade_sdc.py \
    --settings-of $(HANDOFF_DEEP_CONFIG) --mode func))$(HANDOFF_DEEP_CLOCKS)

# Take the derivative's macros from its flow settings
HANDOFF_DEEP_MACROS := $(shell sed -n 's/^SRAM_MACROS = //p' $(ROOT_DIR)/flow/deep/config.mk)
ifeq ($(words $(HANDOFF_DEEP_MACROS)),0)
$(error handoff: no SRAM_MACROS in flow/deep/config.mk)
endif
HANDOFF_DEEP_LEFS = $(TECH_LEF) $(SC_LEF) $(foreach macro,$(HANDOFF_DEEP_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
HANDOFF_DEEP_LIBS_fast_1p32V_m40C = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(HANDOFF_DEEP_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
HANDOFF_DEEP_LIBS_typ_1p20V_25C = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach macro,$(HANDOFF_DEEP_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
HANDOFF_DEEP_LIBS_slow_1p08V_125C = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(HANDOFF_DEEP_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Corners and modes
# Each corner is timed with the Liberty files that sign-off reads there, so the
# typical corner takes the SRAMs' typical views.
HANDOFF_CORNERS = fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C
HANDOFF_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)
HANDOFF_LIBS_typ_1p20V_25C = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
HANDOFF_LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
HANDOFF_FASTER_typ_1p20V_25C = fast_1p32V_m40C
HANDOFF_FASTER_slow_1p08V_125C = typ_1p20V_25C
HANDOFF_MODES = func shift
HANDOFF_REPORTS = setup hold max_slew max_capacitance max_fanout min_pulse_width

# Unread inputs
# Registers are 32-bit words, so the two low address bits of AXI4-Lite reach no
# gate. They have no antenna gate area in the abstract and no arc in the model.
HANDOFF_UNREAD = s_axil_awaddr[0] s_axil_awaddr[1] s_axil_araddr[0] s_axil_araddr[1]

.PHONY: handoff pin-order pin-order-check pin-order-check-bad lef-check-bad liberty-check-bad
.PHONY: handoff-inputs-bad handoff-checks-bad
.PHONY: handoff-frozen handoff-eco handoff-grade150 handoff-grade150eco handoff-grade150lp handoff-deep
.PHONY: mask-changes mask-changes-bad

# Settings of the grade
# Each level is written at the clocks of its own level. GRADE=150 (make
# handoff-150) and the grade's clock settings in the environment would time the
# released levels at the grade's clocks, so they are refused here.
HANDOFF_GRADE_NAMES = SAMPLE_PERIOD_NS SAMPLE_SETUP_UNCERTAINTY_NS LITE_PERIOD_NS LITE_SETUP_UNCERTAINTY_NS \
    READOUT_PERIOD_NS READOUT_SETUP_UNCERTAINTY_NS
ifneq ($(filter handoff handoff-% pin-order% lef-check-bad liberty-check-bad,$(MAKECMDGOALS)),)
ifneq ($(GRADE),115)
$(error handoff: the grade's views are the level grade150 of a plain make handoff (or make handoff-grade150), not of GRADE=$(GRADE))
endif
ifneq ($(filter environment command,$(foreach name,$(HANDOFF_GRADE_NAMES),$(firstword $(origin $(name))))),)
$(error handoff: unset $(strip $(foreach name,$(HANDOFF_GRADE_NAMES),$(if $(filter environment command,$(firstword $(origin $(name)))),$(name)))): each level takes its own clocks)
endif
endif

# Views, libraries and pin order of a level
# A level that names its own, as the derivative does, takes those, and every
# other level the frozen level's macros and the committed pin order.
# $(1) prefix of its variables, $(2) corner
handoff_lefs = $(or $(HANDOFF_$(1)_LEFS),$(HANDOFF_LEFS))
handoff_libs = $(or $(HANDOFF_$(1)_LIBS_$(2)),$(HANDOFF_LIBS_$(2)))
handoff_pin_order = $(or $(HANDOFF_$(1)_PIN_ORDER),$(PIN_ORDER))

# A level whose HANDOFF_<LEVEL>_CLOCKS is defined is timed at those clocks
# $(1) prefix of its variables
handoff_graded = $(filter-out undefined,$(origin HANDOFF_$(1)_CLOCKS))
# Constraints of one mode of a level
# $(1) level, $(2) prefix of its variables, $(3) mode
handoff_sdc = $(if $(and $(call handoff_graded,$(2)),$(filter func,$(3))),$(HANDOFF_DIR)/$(1)/logs/func.sdc,$(ROOT_DIR)/constraints/$(3).sdc)

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# Pin order
# The committed pin order is written from the frozen level's routed DEF. Every
# level must keep it.
PIN_ORDER_DEF ?= $(HANDOFF_FROZEN_DEF)
pin-order:
	python3 $(HANDOFF_SCRIPTS)/pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER) "make pin-order"

pin-order-check:
	@python3 $(HANDOFF_SCRIPTS)/pin_order.py --check $(PIN_ORDER_DEF) $(PIN_ORDER)

# Views of one level
# $(1) level, $(2) prefix of its variables
define handoff_level
$(1)_OUT = $(HANDOFF_DIR)/$(1)
$(1)_PREFIX = $(2)
$(1)_FUNC_SDC = $(if $(call handoff_graded,$(2)),$$($(1)_OUT)/logs/func.sdc,$(SDC_FILE))
$(1)_STAMP = $(HANDOFF_DIR)/$(1)/logs/inputs.sha
$(1)_VIEWS = $$($(1)_OUT)/scawtite_trg.gds $$($(1)_OUT)/scawtite_trg.v $$($(1)_OUT)/scan_chains.txt \
    $$($(1)_OUT)/scawtite_trg.lef \
    $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_OUT)/liberty/scawtite_trg_$$(corner).lib) \
    $$($(1)_OUT)/logs/spef.done $$($(1)_OUT)/logs/sdc.done $$($(1)_OUT)/logs/reports.done $$($(1)_OUT)/pin_order.txt

handoff-$(1): $$($(1)_OUT)/MANIFEST

# Check the inputs, and hash them
$$($(1)_STAMP): FORCE
	@python3 $(HANDOFF_SCRIPTS)/inputs.py --level $(1) --def $$(HANDOFF_$(2)_DEF) \
	    --netlist $$(HANDOFF_$(2)_NETLIST) --gds $$(HANDOFF_$(2)_GDS) --chains $$(HANDOFF_$(2)_CHAINS) \
	    --signoff $$(HANDOFF_$(2)_SIGNOFF) --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" --stamp $$@

# GDS, netlist and scan chains
$$($(1)_OUT)/scawtite_trg.gds: $$($(1)_STAMP)
	@$(HANDOFF_STEP) $$($(1)_OUT) gds cp $$(HANDOFF_$(2)_GDS) $$@

$$($(1)_OUT)/scawtite_trg.v: $$($(1)_STAMP)
	@$(HANDOFF_STEP) $$($(1)_OUT) netlist cp $$(HANDOFF_$(2)_NETLIST) $$@

$$($(1)_OUT)/scan_chains.txt: $$($(1)_STAMP)
	@$(HANDOFF_STEP) $$($(1)_OUT) chains cp $$(HANDOFF_$(2)_CHAINS) $$@

# Abstract, checked against the layout and the netlist
$$($(1)_OUT)/scawtite_trg.lef: $$($(1)_STAMP) $(HANDOFF_SCRIPTS)/abstract.tcl $(HANDOFF_SCRIPTS)/lef_check.py
	@$(HANDOFF_STEP) $$($(1)_OUT) lef env HANDOFF_LEFS="$(call handoff_lefs,$(2))" HANDOFF_DEF=$$(HANDOFF_$(2)_DEF) \
	    HANDOFF_LEF=$$@.new $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/abstract.tcl
	@$(HANDOFF_STEP) $$($(1)_OUT) lef_check python3 $(HANDOFF_SCRIPTS)/lef_check.py $$@.new \
	    $$(HANDOFF_$(2)_DEF) $$(HANDOFF_$(2)_NETLIST) "$(HANDOFF_UNREAD)"
	@mv $$@.new $$@

# Functional constraints without driving cells, for the timing models
$$($(1)_OUT)/logs/func_model.sdc: $$($(1)_FUNC_SDC)
	@mkdir -p $$(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $$< > $$@
	@echo "handoff: $(1) model constraints without $$$$(grep -c '^[[:space:]]*set_driving_cell' $$<) set_driving_cell lines"

# SPEF of every corner, from the sign-off run
$$($(1)_OUT)/logs/spef.done: $$($(1)_STAMP)
	@mkdir -p $$($(1)_OUT)/spef
	@$(HANDOFF_STEP) $$($(1)_OUT) spef sh -c '$$(foreach corner,$(HANDOFF_CORNERS),cp \
	    $$(HANDOFF_$(2)_SIGNOFF)/parasitics/$$(corner).spef $$($(1)_OUT)/spef/scawtite_trg_$$(corner).spef &&) true'
	@touch $$@

# Constraints of every mode, as written and as sign-off timed them at each corner
# A graded level's func.sdc has its clocks written out.
$$($(1)_OUT)/logs/sdc.done: $$($(1)_STAMP) $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(2),$(mode)))
	@mkdir -p $$($(1)_OUT)/sdc
	@$(HANDOFF_STEP) $$($(1)_OUT) sdc sh -c '$$(foreach mode,$(HANDOFF_MODES),cp \
	    $$(call handoff_sdc,$(1),$(2),$$(mode)) $$($(1)_OUT)/sdc/$$(mode).sdc && $$(foreach corner,$(HANDOFF_CORNERS),cp \
	    $$(HANDOFF_$(2)_SIGNOFF)/timing/$$(mode)/$$(corner)/effective.sdc $$($(1)_OUT)/sdc/$$(mode)_$$(corner).sdc &&)) true'
	@touch $$@

# Timing and drop reports of the sign-off run
$$($(1)_OUT)/logs/reports.done: $$($(1)_STAMP) $(HANDOFF_SCRIPTS)/reports.sh
	@rm -rf $$($(1)_OUT)/reports && mkdir -p $$($(1)_OUT)/reports/timing $$($(1)_OUT)/reports/ir
	@$(HANDOFF_STEP) $$($(1)_OUT) reports env REPORTS_RUN=$$(HANDOFF_$(2)_SIGNOFF) REPORTS_OUT=$$($(1)_OUT)/reports \
	    REPORTS_MODES="$(HANDOFF_MODES)" REPORTS_CORNERS="$(HANDOFF_CORNERS)" REPORTS_NAMES="$(HANDOFF_REPORTS)" \
	    bash $(HANDOFF_SCRIPTS)/reports.sh
	@touch $$@

# Pin order, which must match the committed one or the level's own
$$($(1)_OUT)/pin_order.txt: $$($(1)_STAMP) $(call handoff_pin_order,$(2))
	@$(HANDOFF_STEP) $$($(1)_OUT) pin_order python3 $(HANDOFF_SCRIPTS)/pin_order.py $$(HANDOFF_$(2)_DEF) $$@.new "make handoff"
	@$(HANDOFF_STEP) $$($(1)_OUT) pin_order_check python3 $(HANDOFF_SCRIPTS)/pin_order.py --check $$(HANDOFF_$(2)_DEF) \
	    $(call handoff_pin_order,$(2))
	@mv $$@.new $$@

# List the views with their checksums and times
$$($(1)_OUT)/MANIFEST: $$($(1)_VIEWS)
	@cd $$($(1)_OUT)/logs && cat $$(foreach step,gds netlist chains lef lef_check spef $(if $(call handoff_graded,$(2)),func_sdc )sdc reports pin_order pin_order_check,$$(step).time) \
	    $$(foreach corner,$(HANDOFF_CORNERS),liberty_$$(corner).time liberty_check_$$(corner).time) > ../times.txt
	@cd $$($(1)_OUT) && find . -type f ! -path './logs/*' ! -name MANIFEST ! -name '*.new' | sed 's@^\./@@' | sort \
	    | xargs sha256sum > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "handoff: $(1) views in $$($(1)_OUT), $$$$(wc -l < $$@) files, $$$$(awk '{ sum += $$$$2 } END { printf "%.0f", sum }' $$($(1)_OUT)/times.txt) s of steps"
endef

# Timing model of one level at one corner, read back at once
# $(1) level, $(2) prefix of its variables, $(3) corner
define handoff_corner
$$($(1)_OUT)/liberty/scawtite_trg_$(3).lib: $$($(1)_STAMP) $$($(1)_OUT)/logs/func_model.sdc \
    $(HANDOFF_SCRIPTS)/timing_model.tcl $(HANDOFF_SCRIPTS)/liberty_check.tcl $(call handoff_pin_order,$(2)) \
    $(if $(HANDOFF_FASTER_$(3)),$$($(1)_OUT)/liberty/scawtite_trg_$(HANDOFF_FASTER_$(3)).lib)
	@mkdir -p $$(@D) $$($(1)_OUT)/logs/liberty_$(3)
	@$(HANDOFF_STEP) $$($(1)_OUT) liberty_$(3) env $(if $(call handoff_graded,$(2)),$$(HANDOFF_$(2)_CLOCKS) )HANDOFF_CORNER=$(3) HANDOFF_LEFS="$(call handoff_lefs,$(2))" \
	    HANDOFF_LIBS="$(call handoff_libs,$(2),$(3))" HANDOFF_DEF=$$(HANDOFF_$(2)_DEF) HANDOFF_SDC=$$($(1)_OUT)/logs/func_model.sdc \
	    HANDOFF_SPEF=$$(HANDOFF_$(2)_SIGNOFF)/parasitics/$(3).spef HANDOFF_LIBERTY=$$@.new \
	    $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/timing_model.tcl
	@$(HANDOFF_STEP) $$($(1)_OUT) liberty_check_$(3) env LIBERTY_FILE=$$@.new LIBERTY_CORNER=$(3) \
	    LIBERTY_PORTS=$(call handoff_pin_order,$(2)) LIBERTY_UNREAD="$(HANDOFF_UNREAD)" LIBERTY_WORK=$$($(1)_OUT)/logs/liberty_$(3) \
	    LIBERTY_FIGURES=$$($(1)_OUT)/logs/liberty_$(3)/figures.txt \
	    LIBERTY_FASTER=$(if $(HANDOFF_FASTER_$(3)),$$($(1)_OUT)/logs/liberty_$(HANDOFF_FASTER_$(3))/figures.txt) \
	    $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/liberty_check.tcl
	@mv $$@.new $$@
endef

# Functional constraints of a graded level, with its clocks written out
# The grade's clocks must be those that its sign-off run timed at every corner.
# $(1) level, $(2) prefix of its variables
define handoff_grade
$$($(1)_OUT)/logs/func.sdc: $$($(1)_STAMP) $(SDC_FILE) $(HANDOFF_SCRIPTS)/grade_sdc.py
	@$(HANDOFF_STEP) $$($(1)_OUT) func_sdc env $$(HANDOFF_$(2)_CLOCKS) python3 $(HANDOFF_SCRIPTS)/grade_sdc.py \
	    --level $(1) --source $(SDC_FILE) --output $$@.new --settings "$$(HANDOFF_$(2)_CLOCKS)" \
	    --signoff $$(HANDOFF_$(2)_SIGNOFF) --corners "$(HANDOFF_CORNERS)"
	@mv $$@.new $$@
endef

$(eval $(call handoff_level,frozen,FROZEN))
$(eval $(call handoff_level,eco,ECO))
$(eval $(call handoff_level,grade150,GRADE150))
$(eval $(call handoff_grade,grade150,GRADE150))
$(eval $(call handoff_level,grade150eco,GRADE150ECO))
$(eval $(call handoff_grade,grade150eco,GRADE150ECO))
$(eval $(call handoff_level,grade150lp,GRADE150LP))
$(eval $(call handoff_grade,grade150lp,GRADE150LP))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,frozen,FROZEN,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,eco,ECO,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,grade150,GRADE150,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,grade150eco,GRADE150ECO,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,grade150lp,GRADE150LP,$(corner))))
$(eval $(call handoff_level,deep,DEEP))
$(eval $(call handoff_grade,deep,DEEP))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,deep,DEEP,$(corner))))

# Masks changed by the revision
# Every layer and datatype of the revision's GDS is compared with the grade's,
# for the integration notes. The table only lists the changes, and sign-off
# judges which layers may change.
MASK_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_CHANGES ?= $(HANDOFF_GRADE150ECO_BUILD)/mask_changes.rst
MASK_RUN = python3 $(HANDOFF_SCRIPTS)/mask_changes.py --layers $(MASK_LAYERS) --threads $(HANDOFF_THREADS) \
    --before-name "the 150 MHz grade" --after-name "the metal-only revision"

mask-changes:
	@$(MASK_RUN) $(HANDOFF_GRADE150_GDS) $(HANDOFF_GRADE150ECO_GDS) $(MASK_CHANGES)

# Compare the grade's GDS with a copy that has one square added on Activ
MASK_BAD_DIR ?= $(HANDOFF_GRADE150ECO_BUILD)/checks/mask_changes_bad
mask-changes-bad:
	@mkdir -p $(MASK_BAD_DIR)
	@python3 $(ROOT_DIR)/tests/cases/gds_add_shape.py $(HANDOFF_GRADE150_GDS) $(MASK_BAD_DIR)/activ_added.gds
	@$(MASK_RUN) $(HANDOFF_GRADE150_GDS) $(MASK_BAD_DIR)/activ_added.gds $(MASK_BAD_DIR)/mask_changes.rst \
	    > $(MASK_BAD_DIR)/mask_changes.log 2>&1 || { tail -20 $(MASK_BAD_DIR)/mask_changes.log; exit 1; }
	@grep -E '^mask_changes: [0-9]+ of [0-9]+ drawn layers' $(MASK_BAD_DIR)/mask_changes.log
	@grep -q '^mask_changes: Activ (base) changed: drawing 1/0: 1 shape, 4.000 um2$$' $(MASK_BAD_DIR)/mask_changes.log \
	    && grep -q '^mask_changes: 1 of [0-9]* drawn layers changed: Activ; base layers changed: Activ,' \
	    $(MASK_BAD_DIR)/mask_changes.log \
	    && echo "handoff: the mask comparison found the square added on Activ and nothing else, as it must" \
	    || { echo "handoff: the mask comparison did not find the square added on Activ alone"; exit 1; }

# Bad inputs of the view checks
# They take one level's inputs and views, the frozen level's unless
# HANDOFF_BAD_LEVEL names another.
HANDOFF_BAD_LEVEL ?= frozen
BAD_PREFIX = $($(HANDOFF_BAD_LEVEL)_PREFIX)
BAD_OUT = $($(HANDOFF_BAD_LEVEL)_OUT)
BAD_DEF = $(HANDOFF_$(BAD_PREFIX)_DEF)
BAD_NETLIST = $(HANDOFF_$(BAD_PREFIX)_NETLIST)
BAD_PIN_ORDER = $(call handoff_pin_order,$(BAD_PREFIX))
BAD_DIR = $(HANDOFF_DIR)/bad/$(HANDOFF_BAD_LEVEL)
ifneq ($(filter handoff-checks-bad handoff-inputs-bad pin-order-check-bad lef-check-bad liberty-check-bad,$(MAKECMDGOALS)),)
ifeq ($(BAD_PREFIX),)
$(error handoff: HANDOFF_BAD_LEVEL=$(HANDOFF_BAD_LEVEL) is no level of the hand-off)
endif
endif

handoff-checks-bad:
	$(call run_targets,handoff-inputs-bad pin-order-check-bad lef-check-bad liberty-check-bad)

# Check inputs whose DEF sign-off did not judge
handoff-inputs-bad:
	@mkdir -p $(BAD_DIR)
	@python3 $(ROOT_DIR)/tests/cases/def_pin_move.py $(BAD_DEF) $(BAD_DIR)/moved.def
	@if python3 $(HANDOFF_SCRIPTS)/inputs.py --level $(HANDOFF_BAD_LEVEL) --def $(BAD_DIR)/moved.def \
	    --netlist $(BAD_NETLIST) --gds $(HANDOFF_$(BAD_PREFIX)_GDS) --chains $(HANDOFF_$(BAD_PREFIX)_CHAINS) \
	    --signoff $(HANDOFF_$(BAD_PREFIX)_SIGNOFF) --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	    --stamp $(BAD_DIR)/inputs.sha \
	    > $(BAD_DIR)/inputs.log 2>&1; then \
	    cat $(BAD_DIR)/inputs.log; echo "handoff: the input check passed a DEF that sign-off did not judge"; exit 1; \
	fi; cat $(BAD_DIR)/inputs.log
	@grep -q '^handoff: $(HANDOFF_BAD_LEVEL): the sign-off run in .* did not judge the DEF' $(BAD_DIR)/inputs.log \
	    && echo "handoff: the input check failed on the moved pin, as it must" \
	    || { echo "handoff: the input check did not judge the moved pin"; exit 1; }

# Check a pin order with two pins swapped
pin-order-check-bad:
	@mkdir -p $(BAD_DIR)
	@python3 $(ROOT_DIR)/tests/cases/pin_order_swap.py $(BAD_PIN_ORDER) $(BAD_DIR)/pin_order.txt
	@if python3 $(HANDOFF_SCRIPTS)/pin_order.py --check $(BAD_DEF) $(BAD_DIR)/pin_order.txt \
	    > $(BAD_DIR)/pin_order.log 2>&1; then \
	    cat $(BAD_DIR)/pin_order.log; echo "handoff: the pin order check passed swapped pins"; exit 1; \
	fi; grep -E '^(check |pin_order:)' $(BAD_DIR)/pin_order.log
	@grep -q '^check pin_order: FAIL (2 lines differ' $(BAD_DIR)/pin_order.log \
	    && echo "handoff: the pin order check failed on swapped pins, as it must" \
	    || { echo "handoff: the pin order check did not judge the swapped pins"; exit 1; }

# Check an abstract with one pin left out
lef-check-bad: $(BAD_OUT)/scawtite_trg.lef
	@mkdir -p $(BAD_DIR)
	@python3 $(ROOT_DIR)/tests/cases/lef_drop_pin.py $< $(BAD_DIR)/scawtite_trg.lef
	@if python3 $(HANDOFF_SCRIPTS)/lef_check.py $(BAD_DIR)/scawtite_trg.lef $(BAD_DEF) \
	    $(BAD_NETLIST) "$(HANDOFF_UNREAD)" > $(BAD_DIR)/lef_check.log 2>&1; then \
	    cat $(BAD_DIR)/lef_check.log; echo "handoff: the abstract check passed a missing pin"; exit 1; \
	fi; grep -E '^(check |lef:)' $(BAD_DIR)/lef_check.log
	@grep -q '^check lef: FAIL (2 problems' $(BAD_DIR)/lef_check.log \
	    && echo "handoff: the abstract check failed on the missing pin, as it must" \
	    || { echo "handoff: the abstract check did not judge the missing pin"; exit 1; }

# Check a model without one clock pin and one input's checks, and a fast model
# taken for the slow one
LIBERTY_BAD_RUN = LIBERTY_PORTS=$(BAD_PIN_ORDER) LIBERTY_UNREAD="$(HANDOFF_UNREAD)" LIBERTY_WORK=$(BAD_DIR) \
    LIBERTY_FIGURES=$(BAD_DIR)/figures.txt $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/liberty_check.tcl
liberty-check-bad: $(BAD_OUT)/liberty/scawtite_trg_slow_1p08V_125C.lib
	@mkdir -p $(BAD_DIR)
	@python3 $(ROOT_DIR)/tests/cases/liberty_break.py $< $(BAD_DIR)/broken.lib
	@if LIBERTY_FILE=$(BAD_DIR)/broken.lib LIBERTY_CORNER=slow_1p08V_125C $(LIBERTY_BAD_RUN) \
	    > $(BAD_DIR)/liberty_broken.log 2>&1; then \
	    cat $(BAD_DIR)/liberty_broken.log; echo "handoff: the model check passed a broken model"; exit 1; \
	fi; grep -E '^(check |liberty:)' $(BAD_DIR)/liberty_broken.log
	@grep -q '^check liberty_slow_1p08V_125C: FAIL (2 problems' $(BAD_DIR)/liberty_broken.log \
	    && echo "handoff: the model check failed on the broken model, as it must" \
	    || { echo "handoff: the model check did not judge the broken model"; exit 1; }
	@if LIBERTY_FILE=$(BAD_OUT)/liberty/scawtite_trg_fast_1p32V_m40C.lib LIBERTY_CORNER=slow_1p08V_125C \
	    LIBERTY_FASTER=$(BAD_OUT)/logs/liberty_slow_1p08V_125C/figures.txt $(LIBERTY_BAD_RUN) \
	    > $(BAD_DIR)/liberty_order.log 2>&1; then \
	    cat $(BAD_DIR)/liberty_order.log; echo "handoff: the model check passed a fast model as the slow one"; exit 1; \
	fi; grep -E '^(check |liberty:)' $(BAD_DIR)/liberty_order.log
	@grep -q '^check liberty_slow_1p08V_125C: FAIL (1 problem: clock-to-output' $(BAD_DIR)/liberty_order.log \
	    && echo "handoff: the model check failed on the fast model taken for the slow one, as it must" \
	    || { echo "handoff: the model check did not judge the fast model taken for the slow one"; exit 1; }
