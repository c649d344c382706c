# Own sign-off checks

CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
CHECK_RUN = $(PNR_EXE) -no_init -no_splash -threads $(CHECK_THREADS) -exit
PLACED_NETLIST ?= $(BUILD_DIR)/scawtite_trg.placed.v
CHECK_LAYOUT ?= $(PLACED_DEF)
CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
CELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MACRO_MODELS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(m).v) \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: checks checks-bad scan-shift scan-shift-bad reset-x reset-x-netlist reset-x-bad
.PHONY: hold-cells hold-cells-bad density density-bad

# Every check, then every check on its bad input
CHECK_TARGETS = scan-shift reset-x reset-x-netlist hold-cells density
BAD_TARGETS = scan-shift-bad reset-x-bad hold-cells-bad density-bad

# Run targets and count them
define run_targets
	@passed=0; failed=0; \
	for target in $(1); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "checks: $$target failed"; fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

checks:
	$(call run_targets,$(CHECK_TARGETS))

checks-bad:
	$(call run_targets,$(BAD_TARGETS))

# Scan shift simulation
# Runs on the placed netlist unless SCAN_NETLIST names another, such as the
# routed one.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_RUN = SCAN_CELL_LIB="$(filter-out $(SRAM_DIR)/%,$(SLOW_LIB_FILES))" \
    SCAN_MACRO_LIBS="$(filter $(SRAM_DIR)/%,$(SLOW_LIB_FILES))" SCAN_THREADS=$(CHECK_THREADS) \
    bash $(ROOT_DIR)/checks/scan_shift.sh

scan-shift: $(SCAN_NETLIST)
	@$(SCAN_RUN) $(SCAN_NETLIST) $(SCAN_CHAIN_REPORT) $(CHECKS_DIR)/scan_shift

# Shift through a netlist with two chain links swapped
# Only a mismatch at a scan output counts, so a build that fails fails here too.
scan-shift-bad: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	@python3 $(ROOT_DIR)/tests/cases/scan_swap.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift_bad/swapped.v
	@if $(SCAN_RUN) $(CHECKS_DIR)/scan_shift_bad/swapped.v $(SCAN_CHAIN_REPORT) $(CHECKS_DIR)/scan_shift_bad; then \
	    echo "checks: the scan shift simulation passed swapped chain links"; exit 1; \
	elif grep -q '^scan: chain [0-7] FAIL' $(CHECKS_DIR)/scan_shift_bad/sim.log; then \
	    echo "checks: the scan shift simulation failed on swapped chain links, as it must"; \
	else echo "checks: the scan shift simulation did not reach a verdict on swapped chain links"; exit 1; fi

# Reset from unknown state
RESET_RUN = RESET_MACRO_MODELS="$(MACRO_MODELS)" RESET_THREADS=$(CHECK_THREADS) bash $(ROOT_DIR)/tools/reset_x.sh

reset-x:
	@$(RESET_RUN) $(CHECKS_DIR)/reset_x $(ROOT_DIR)/tb/cells/sg13g2_slgcp_1.v $(ROOT_DIR)/tb/cells/sg13g2_mux2_1.v $(RTL_FILES)

# The netlist runs on the kit's cell models, the clock gate included
RESET_NETLIST ?= $(PLACED_NETLIST)
reset-x-netlist: $(RESET_NETLIST)
	@$(RESET_RUN) $(CHECKS_DIR)/reset_x_netlist $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v \
	    $(RESET_NETLIST)

# Reset simulation with one reset removed from a copy of the RTL
RESET_BAD_FILE = $(CHECKS_DIR)/reset_x_bad/window_manager.sv
reset-x-bad:
	@mkdir -p $(dir $(RESET_BAD_FILE))
	@python3 $(ROOT_DIR)/tests/cases/reset_drop.py $(ROOT_DIR)/rtl/window_manager.sv $(RESET_BAD_FILE)
	@if $(RESET_RUN) $(CHECKS_DIR)/reset_x_bad $(ROOT_DIR)/tb/cells/sg13g2_slgcp_1.v $(ROOT_DIR)/tb/cells/sg13g2_mux2_1.v \
	    $(patsubst %/rtl/window_manager.sv,$(RESET_BAD_FILE),$(RTL_FILES)); then \
	    echo "checks: the reset simulation passed a missing reset"; exit 1; \
	elif grep -q '^reset: FAIL, [1-9]' $(CHECKS_DIR)/reset_x_bad/sim.log; then \
	    echo "checks: the reset simulation failed on the missing reset, as it must"; \
	else echo "checks: the reset simulation did not reach a verdict on the missing reset"; exit 1; fi

# Hold cells
# CHECK_LAYOUT gives the database or DEF, HOLD_RULES=eco keeps only the 10% limit.
HOLD_RUN = HOLD_LEFS="$(CHECK_LEFS)" HOLD_PATTERN='hold*' HOLD_RULES=$(or $(HOLD_RULES),frozen) $(CHECK_RUN) \
    $(ROOT_DIR)/checks/hold_cells.tcl

hold-cells: $(CHECK_LAYOUT)
	@HOLD_LAYOUT=$(CHECK_LAYOUT) $(HOLD_RUN)

hold-cells-bad:
	@mkdir -p $(CHECKS_DIR)
	@if HOLD_LAYOUT=$(ROOT_DIR)/tests/cases/hold_weighted.def $(HOLD_RUN) > $(CHECKS_DIR)/hold_cells_bad.log 2>&1; then \
	    cat $(CHECKS_DIR)/hold_cells_bad.log; echo "checks: the hold cell check passed the weighted case"; exit 1; \
	fi; grep -E '^(check |hold:)' $(CHECKS_DIR)/hold_cells_bad.log
	@grep -q '^check hold_weighted: FAIL' $(CHECKS_DIR)/hold_cells_bad.log \
	    && echo "checks: the hold cell check failed on the weighted case, as it must" \
	    || { echo "checks: the hold cell check did not judge the weighted case"; exit 1; }

# Local placement density
DENSITY_RUN = DENSITY_LEFS="$(CHECK_LEFS)" $(CHECK_RUN) $(ROOT_DIR)/checks/density.tcl

density: $(CHECK_LAYOUT)
	@DENSITY_LAYOUT=$(CHECK_LAYOUT) $(DENSITY_RUN)

density-bad: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	@if DENSITY_LAYOUT=$(CHECK_LAYOUT) DENSITY_EDIT=$(ROOT_DIR)/tests/cases/density_crowd.tcl $(DENSITY_RUN) \
	    > $(CHECKS_DIR)/density_bad.log 2>&1; then \
	    cat $(CHECKS_DIR)/density_bad.log; echo "checks: the density check passed crowded cells"; exit 1; \
	fi; grep -E '^(check |density)' $(CHECKS_DIR)/density_bad.log
	@grep -q '^check density: FAIL ([0-9.]*% in the densest' $(CHECKS_DIR)/density_bad.log \
	    && echo "checks: the density check failed on crowded cells, as it must" \
	    || { echo "checks: the density check did not judge the crowded cells"; exit 1; }

# Kit update ECO checks
# They judge the ECO's layout from make eco against the frozen one it started from.
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_CHECK_TARGETS = banned-cells hold-cells-eco sram-places scan-shift-eco reset-x-eco
ECO_BAD_TARGETS = banned-cells-bad hold-cells-eco-bad sram-places-bad scan-shift-eco-bad reset-x-eco-bad

.PHONY: eco-checks eco-checks-bad banned-cells banned-cells-bad hold-cells-eco hold-cells-eco-bad
.PHONY: sram-places sram-places-bad scan-shift-eco scan-shift-eco-bad reset-x-eco reset-x-eco-bad

eco-checks:
	$(call run_targets,$(ECO_CHECK_TARGETS))

eco-checks-bad:
	$(call run_targets,$(ECO_BAD_TARGETS))

# No banned cell in the ECO netlist
banned-cells: $(ECO_NETLIST) $(ECO_DONT_USE)
	@python3 $(ROOT_DIR)/checks/banned_cells.py $(ECO_NETLIST) $(ECO_DONT_USE)

# Check a netlist with one cell turned into a banned one
banned-cells-bad: $(ECO_NETLIST) $(ECO_DONT_USE)
	@mkdir -p $(ECO_CHECKS_DIR)
	@python3 $(ROOT_DIR)/tests/cases/banned_insert.py $(ECO_NETLIST) $(ECO_CHECKS_DIR)/banned.v
	@if python3 $(ROOT_DIR)/checks/banned_cells.py $(ECO_CHECKS_DIR)/banned.v $(ECO_DONT_USE) \
	    > $(ECO_CHECKS_DIR)/banned_cells_bad.log 2>&1; then \
	    cat $(ECO_CHECKS_DIR)/banned_cells_bad.log; echo "checks: the banned cell check passed a banned cell"; exit 1; \
	fi; cat $(ECO_CHECKS_DIR)/banned_cells_bad.log
	@grep -q '^check banned_cells: FAIL (1 of' $(ECO_CHECKS_DIR)/banned_cells_bad.log \
	    && echo "checks: the banned cell check failed on the banned cell, as it must" \
	    || { echo "checks: the banned cell check did not judge the banned cell"; exit 1; }

# Hold cells under 10% of cell area after the ECO
hold-cells-eco: HOLD_RULES = eco
hold-cells-eco: $(ECO_DB)
	@HOLD_LAYOUT=$(ECO_DB) $(HOLD_RUN)

hold-cells-eco-bad: HOLD_RULES = eco
hold-cells-eco-bad:
	@mkdir -p $(ECO_CHECKS_DIR)
	@if HOLD_LAYOUT=$(ROOT_DIR)/tests/cases/hold_over_limit.def $(HOLD_RUN) > $(ECO_CHECKS_DIR)/hold_cells_bad.log 2>&1; then \
	    cat $(ECO_CHECKS_DIR)/hold_cells_bad.log; echo "checks: the hold cell check passed hold cells over 10%"; exit 1; \
	fi; grep -E '^(check |hold:)' $(ECO_CHECKS_DIR)/hold_cells_bad.log
	@grep -q '^check hold_limit: FAIL' $(ECO_CHECKS_DIR)/hold_cells_bad.log \
	    && echo "checks: the hold cell check failed on hold cells over 10%, as it must" \
	    || { echo "checks: the hold cell check did not judge the hold cells over 10%"; exit 1; }

# SRAM places equal to the frozen layout's
sram-places: $(ECO_DEF)
	@python3 $(ROOT_DIR)/checks/sram_places.py $(ECO_FROZEN_DEF) $(ECO_DEF) --macros $(SRAM_MACROS)

# Check a layout with one SRAM moved by a site
sram-places-bad: $(ECO_DEF)
	@mkdir -p $(ECO_CHECKS_DIR)
	@python3 $(ROOT_DIR)/tests/cases/sram_shift.py $(ECO_DEF) $(ECO_CHECKS_DIR)/sram_shift.def
	@if python3 $(ROOT_DIR)/checks/sram_places.py $(ECO_FROZEN_DEF) $(ECO_CHECKS_DIR)/sram_shift.def \
	    --macros $(SRAM_MACROS) > $(ECO_CHECKS_DIR)/sram_places_bad.log 2>&1; then \
	    cat $(ECO_CHECKS_DIR)/sram_places_bad.log; echo "checks: the SRAM place check passed a moved SRAM"; exit 1; \
	fi; cat $(ECO_CHECKS_DIR)/sram_places_bad.log
	@grep -q '^check sram_places: FAIL (1 of' $(ECO_CHECKS_DIR)/sram_places_bad.log \
	    && echo "checks: the SRAM place check failed on the moved SRAM, as it must" \
	    || { echo "checks: the SRAM place check did not judge the moved SRAM"; exit 1; }

# Scan shift simulation of the ECO netlist
# The ECO must keep the frozen level's chains. They are traced through the ECO
# netlist and held to the frozen chain report before the shift runs on them.
ECO_FROZEN_CHAINS ?= $(SCAN_CHAIN_REPORT)
SCAN_TRACE = python3 $(ROOT_DIR)/checks/scan_chains.py --cells $(CELL_MODEL_DIR)/sg13g2_stdcell.v

scan-shift-eco: $(ECO_NETLIST)
	@mkdir -p $(ECO_CHECKS_DIR)/scan_shift
	@$(SCAN_TRACE) $(ECO_NETLIST) --expect $(ECO_FROZEN_CHAINS) --out $(ECO_CHECKS_DIR)/scan_shift/scan_chains.txt
	@$(SCAN_RUN) $(ECO_NETLIST) $(ECO_CHECKS_DIR)/scan_shift/scan_chains.txt $(ECO_CHECKS_DIR)/scan_shift

# Trace and shift an ECO netlist with two chain links swapped
# Both must fail: the trace on the chains, the shift at a scan output.
ECO_SWAPPED = $(ECO_CHECKS_DIR)/scan_shift_bad/swapped.v
scan-shift-eco-bad: $(ECO_NETLIST)
	@mkdir -p $(dir $(ECO_SWAPPED)) && rm -f $(dir $(ECO_SWAPPED))sim.log
	@python3 $(ROOT_DIR)/tests/cases/scan_swap.py $(ECO_NETLIST) $(ECO_SWAPPED)
	@if $(SCAN_TRACE) $(ECO_SWAPPED) --expect $(ECO_FROZEN_CHAINS) --out $(dir $(ECO_SWAPPED))scan_chains.txt \
	    > $(dir $(ECO_SWAPPED))trace.log 2>&1; then \
	    cat $(dir $(ECO_SWAPPED))trace.log; echo "checks: the chain trace passed swapped chain links"; exit 1; \
	fi; tail -2 $(dir $(ECO_SWAPPED))trace.log
	@grep -q '^check scan_chains: FAIL (chain [0-7] ' $(dir $(ECO_SWAPPED))trace.log \
	    && echo "checks: the chain trace failed on swapped chain links, as it must" \
	    || { echo "checks: the chain trace did not judge the swapped chain links"; exit 1; }
	@if $(SCAN_RUN) $(ECO_SWAPPED) $(ECO_FROZEN_CHAINS) $(dir $(ECO_SWAPPED)); then \
	    echo "checks: the scan shift simulation passed swapped chain links"; exit 1; \
	elif grep -q '^scan: chain [0-7] FAIL' $(dir $(ECO_SWAPPED))sim.log; then \
	    echo "checks: the scan shift simulation failed on swapped chain links, as it must"; \
	else echo "checks: the scan shift simulation did not reach a verdict on swapped chain links"; exit 1; fi

# Reset simulation of the ECO netlist
reset-x-eco: $(ECO_NETLIST)
	@$(RESET_RUN) $(ECO_CHECKS_DIR)/reset_x $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v $(ECO_NETLIST)

# Reset simulation of an ECO netlist with the reset cut from one flop
# The flop drives s_axil_rvalid and holds its value while idle, so the output
# must show unknown after reset.
ECO_RESET_CUT = $(ECO_CHECKS_DIR)/reset_x_bad/reset_cut.v
reset-x-eco-bad: $(ECO_NETLIST)
	@mkdir -p $(dir $(ECO_RESET_CUT)) && rm -f $(dir $(ECO_RESET_CUT))sim.log
	@python3 $(ROOT_DIR)/tests/cases/reset_cut.py $(ECO_NETLIST) $(ECO_RESET_CUT)
	@if $(RESET_RUN) $(dir $(ECO_RESET_CUT)) $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v \
	    $(ECO_RESET_CUT); then \
	    echo "checks: the reset simulation passed a flop without reset"; exit 1; \
	elif grep -q '^reset: FAIL, [1-9]' $(dir $(ECO_RESET_CUT))sim.log \
	    && grep -q '^reset: s_axil_rvalid is x' $(dir $(ECO_RESET_CUT))sim.log; then \
	    echo "checks: the reset simulation failed on the flop without reset, as it must"; \
	else echo "checks: the reset simulation did not reach the verdict on the flop without reset"; exit 1; fi

# 150 MHz grade checks
# They judge the grade's routed layout from make route-150. Its chains are
# traced through the routed netlist and held to the chain report of its flow
# before the shift runs on them.
GRADE_DIR = $(ROOT_DIR)/build/scawtite_trg_150
GRADE_RESULTS = $(GRADE_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
GRADE_NETLIST = $(GRADE_RESULTS)/6_final.v
GRADE_DB = $(GRADE_RESULTS)/6_final.odb
GRADE_DEF = $(GRADE_DIR)/scawtite_trg.routed.def
GRADE_CHAINS = $(GRADE_DIR)/scan_chains.txt
GRADE_CHECKS_DIR = $(GRADE_DIR)/checks
GRADE_DONT_USE = $(ROOT_DIR)/flow/kit_update/dont_use.txt
GRADE_CHECK_TARGETS = grade-banned-cells grade-hold-cells grade-density grade-pin-order grade-floorplan \
    grade-scan-shift grade-reset-x
GRADE_BAD_TARGETS = grade-banned-cells-bad grade-pin-order-bad grade-floorplan-bad grade-scan-shift-bad \
    grade-reset-x-bad

.PHONY: grade-checks grade-checks-bad $(GRADE_CHECK_TARGETS) $(GRADE_BAD_TARGETS)

grade-checks:
	$(call run_targets,$(GRADE_CHECK_TARGETS))

grade-checks-bad:
	$(call run_targets,$(GRADE_BAD_TARGETS))

# No banned cell in the grade's netlist
grade-banned-cells:
	@python3 $(ROOT_DIR)/checks/banned_cells.py $(GRADE_NETLIST) $(GRADE_DONT_USE)

grade-banned-cells-bad:
	@mkdir -p $(GRADE_CHECKS_DIR)
	@python3 $(ROOT_DIR)/tests/cases/banned_insert.py $(GRADE_NETLIST) $(GRADE_CHECKS_DIR)/banned.v
	@if python3 $(ROOT_DIR)/checks/banned_cells.py $(GRADE_CHECKS_DIR)/banned.v $(GRADE_DONT_USE) \
	    > $(GRADE_CHECKS_DIR)/banned_cells_bad.log 2>&1; then \
	    cat $(GRADE_CHECKS_DIR)/banned_cells_bad.log; echo "checks: the banned cell check passed a banned cell"; exit 1; \
	fi; cat $(GRADE_CHECKS_DIR)/banned_cells_bad.log
	@grep -q '^check banned_cells: FAIL (1 of' $(GRADE_CHECKS_DIR)/banned_cells_bad.log \
	    && echo "checks: the banned cell check failed on the grade's netlist with a banned cell, as it must" \
	    || { echo "checks: the banned cell check did not judge the banned cell"; exit 1; }

# Hold cells under 10% of cell area, spare cells counted as cells
grade-hold-cells: HOLD_RULES = eco
grade-hold-cells:
	@HOLD_LAYOUT=$(GRADE_DB) $(HOLD_RUN)

# Local placement density
grade-density:
	@DENSITY_LAYOUT=$(GRADE_DB) $(DENSITY_RUN)

# Pin order equal to the 115 MHz grade's committed order
grade-pin-order:
	@python3 $(HANDOFF_SCRIPTS)/pin_order.py --check $(GRADE_DEF) $(PIN_ORDER)

grade-pin-order-bad:
	@mkdir -p $(GRADE_CHECKS_DIR)
	@python3 $(ROOT_DIR)/tests/cases/pin_order_swap.py $(PIN_ORDER) $(GRADE_CHECKS_DIR)/pin_order.txt
	@if python3 $(HANDOFF_SCRIPTS)/pin_order.py --check $(GRADE_DEF) $(GRADE_CHECKS_DIR)/pin_order.txt \
	    > $(GRADE_CHECKS_DIR)/pin_order_bad.log 2>&1; then \
	    cat $(GRADE_CHECKS_DIR)/pin_order_bad.log; echo "checks: the pin order check passed swapped pins"; exit 1; \
	fi; grep -E '^(check |pin_order:)' $(GRADE_CHECKS_DIR)/pin_order_bad.log
	@grep -q '^check pin_order: FAIL (2 lines differ' $(GRADE_CHECKS_DIR)/pin_order_bad.log \
	    && echo "checks: the pin order check failed on the grade's layout against swapped pins, as it must" \
	    || { echo "checks: the pin order check did not judge the swapped pins"; exit 1; }

# Floorplan and scan rules on the grade's placed layout
grade-floorplan:
	@$(MAKE) --no-print-directory GRADE=150 floorplan-check

grade-floorplan-bad:
	@$(MAKE) --no-print-directory GRADE=150 floorplan-check-bad

# Scan shift through every chain of the grade's routed netlist
grade-scan-shift:
	@mkdir -p $(GRADE_CHECKS_DIR)/scan_shift
	@$(SCAN_TRACE) $(GRADE_NETLIST) --expect $(GRADE_CHAINS) --out $(GRADE_CHECKS_DIR)/scan_shift/scan_chains.txt
	@$(SCAN_RUN) $(GRADE_NETLIST) $(GRADE_CHECKS_DIR)/scan_shift/scan_chains.txt $(GRADE_CHECKS_DIR)/scan_shift

GRADE_SWAPPED = $(GRADE_CHECKS_DIR)/scan_shift_bad/swapped.v
grade-scan-shift-bad:
	@mkdir -p $(dir $(GRADE_SWAPPED)) && rm -f $(dir $(GRADE_SWAPPED))sim.log
	@python3 $(ROOT_DIR)/tests/cases/scan_swap.py $(GRADE_NETLIST) $(GRADE_SWAPPED)
	@if $(SCAN_RUN) $(GRADE_SWAPPED) $(GRADE_CHAINS) $(dir $(GRADE_SWAPPED)); then \
	    echo "checks: the scan shift simulation passed swapped chain links"; exit 1; \
	elif grep -q '^scan: chain [0-7] FAIL' $(dir $(GRADE_SWAPPED))sim.log; then \
	    echo "checks: the scan shift simulation failed on the grade's swapped chain links, as it must"; \
	else echo "checks: the scan shift simulation did not reach a verdict on swapped chain links"; exit 1; fi

# Four-state reset simulation of the grade's routed netlist
grade-reset-x:
	@$(RESET_RUN) $(GRADE_CHECKS_DIR)/reset_x $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v $(GRADE_NETLIST)

GRADE_RESET_CUT = $(GRADE_CHECKS_DIR)/reset_x_bad/reset_cut.v
grade-reset-x-bad:
	@mkdir -p $(dir $(GRADE_RESET_CUT)) && rm -f $(dir $(GRADE_RESET_CUT))sim.log
	@python3 $(ROOT_DIR)/tests/cases/reset_cut.py $(GRADE_NETLIST) $(GRADE_RESET_CUT)
	@if $(RESET_RUN) $(dir $(GRADE_RESET_CUT)) $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v \
	    $(GRADE_RESET_CUT); then \
	    echo "checks: the reset simulation passed a flop without reset"; exit 1; \
	elif grep -q '^reset: FAIL, [1-9]' $(dir $(GRADE_RESET_CUT))sim.log \
	    && grep -q '^reset: s_axil_rvalid is x' $(dir $(GRADE_RESET_CUT))sim.log; then \
	    echo "checks: the reset simulation failed on the grade's flop without reset, as it must"; \
	else echo "checks: the reset simulation did not reach the verdict on the flop without reset"; exit 1; fi

# Metal-only revision checks
# They judge the revision of the 150 MHz grade, whose layout is the grade's
# routed database with spare cells rewired. Its scan chains must therefore be
# the grade's. REVISION_LAYOUT_DIR names the folder of its 6_final files.
REVISION_LAYOUT_DIR ?= $(ROOT_DIR)/build/scawtite_trg_150_eco
REVISION_CHECKS_DIR ?= $(REVISION_LAYOUT_DIR)/checks
REVISED_NETLIST = $(REVISION_LAYOUT_DIR)/6_final.v
REVISED_DB = $(REVISION_LAYOUT_DIR)/6_final.odb
REVISED_DEF = $(REVISION_LAYOUT_DIR)/6_final.def
REVISION_CHECK_TARGETS = revision-banned-cells revision-hold-cells revision-density revision-pin-order \
    revision-scan-shift revision-reset-x spare-use-table
REVISION_BAD_TARGETS = revision-banned-cells-bad revision-pin-order-bad revision-scan-shift-bad \
    revision-reset-x-bad spare-use-table-bad mask-changes-bad

.PHONY: revision-checks revision-checks-bad $(REVISION_CHECK_TARGETS) $(REVISION_BAD_TARGETS) spare-use-doc

revision-checks:
	$(call run_targets,$(REVISION_CHECK_TARGETS))

revision-checks-bad:
	$(call run_targets,$(REVISION_BAD_TARGETS))

# No banned cell in the revised netlist
revision-banned-cells:
	@python3 $(ROOT_DIR)/checks/banned_cells.py $(REVISED_NETLIST) $(GRADE_DONT_USE)

revision-banned-cells-bad:
	@mkdir -p $(REVISION_CHECKS_DIR)
	@python3 $(ROOT_DIR)/tests/cases/banned_insert.py $(REVISED_NETLIST) $(REVISION_CHECKS_DIR)/banned.v
	@if python3 $(ROOT_DIR)/checks/banned_cells.py $(REVISION_CHECKS_DIR)/banned.v $(GRADE_DONT_USE) \
	    > $(REVISION_CHECKS_DIR)/banned_cells_bad.log 2>&1; then \
	    cat $(REVISION_CHECKS_DIR)/banned_cells_bad.log; echo "checks: the banned cell check passed a banned cell"; exit 1; \
	fi; cat $(REVISION_CHECKS_DIR)/banned_cells_bad.log
	@grep -q '^check banned_cells: FAIL (1 of' $(REVISION_CHECKS_DIR)/banned_cells_bad.log \
	    && echo "checks: the banned cell check failed on the revised netlist with a banned cell, as it must" \
	    || { echo "checks: the banned cell check did not judge the banned cell"; exit 1; }

# Hold cells under 10% of cell area, spare cells counted as cells
revision-hold-cells: HOLD_RULES = eco
revision-hold-cells:
	@HOLD_LAYOUT=$(REVISED_DB) $(HOLD_RUN)

# Local placement density
revision-density:
	@DENSITY_LAYOUT=$(REVISED_DB) $(DENSITY_RUN)

# Pin order equal to the committed order
revision-pin-order:
	@python3 $(HANDOFF_SCRIPTS)/pin_order.py --check $(REVISED_DEF) $(PIN_ORDER)

revision-pin-order-bad:
	@mkdir -p $(REVISION_CHECKS_DIR)
	@python3 $(ROOT_DIR)/tests/cases/pin_order_swap.py $(PIN_ORDER) $(REVISION_CHECKS_DIR)/pin_order.txt
	@if python3 $(HANDOFF_SCRIPTS)/pin_order.py --check $(REVISED_DEF) $(REVISION_CHECKS_DIR)/pin_order.txt \
	    > $(REVISION_CHECKS_DIR)/pin_order_bad.log 2>&1; then \
	    cat $(REVISION_CHECKS_DIR)/pin_order_bad.log; echo "checks: the pin order check passed swapped pins"; exit 1; \
	fi; grep -E '^(check |pin_order:)' $(REVISION_CHECKS_DIR)/pin_order_bad.log
	@grep -q '^check pin_order: FAIL (2 lines differ' $(REVISION_CHECKS_DIR)/pin_order_bad.log \
	    && echo "checks: the pin order check failed on the revised layout against swapped pins, as it must" \
	    || { echo "checks: the pin order check did not judge the swapped pins"; exit 1; }

# Scan shift through every chain of the revised netlist
# The chains are traced through the netlist and held to the grade's chain
# report before the shift runs on them.
revision-scan-shift:
	@mkdir -p $(REVISION_CHECKS_DIR)/scan_shift
	@$(SCAN_TRACE) $(REVISED_NETLIST) --expect $(GRADE_CHAINS) --out $(REVISION_CHECKS_DIR)/scan_shift/scan_chains.txt
	@$(SCAN_RUN) $(REVISED_NETLIST) $(REVISION_CHECKS_DIR)/scan_shift/scan_chains.txt $(REVISION_CHECKS_DIR)/scan_shift

# Trace and shift a revised netlist with two chain links swapped
# Both must fail: the trace on the chains, the shift at a scan output.
REVISION_SWAPPED = $(REVISION_CHECKS_DIR)/scan_shift_bad/swapped.v
revision-scan-shift-bad:
	@mkdir -p $(dir $(REVISION_SWAPPED)) && rm -f $(dir $(REVISION_SWAPPED))sim.log
	@python3 $(ROOT_DIR)/tests/cases/scan_swap.py $(REVISED_NETLIST) $(REVISION_SWAPPED)
	@if $(SCAN_TRACE) $(REVISION_SWAPPED) --expect $(GRADE_CHAINS) --out $(dir $(REVISION_SWAPPED))scan_chains.txt \
	    > $(dir $(REVISION_SWAPPED))trace.log 2>&1; then \
	    cat $(dir $(REVISION_SWAPPED))trace.log; echo "checks: the chain trace passed swapped chain links"; exit 1; \
	fi; tail -2 $(dir $(REVISION_SWAPPED))trace.log
	@grep -q '^check scan_chains: FAIL (chain [0-7] ' $(dir $(REVISION_SWAPPED))trace.log \
	    && echo "checks: the chain trace failed on the revised netlist's swapped chain links, as it must" \
	    || { echo "checks: the chain trace did not judge the swapped chain links"; exit 1; }
	@if $(SCAN_RUN) $(REVISION_SWAPPED) $(GRADE_CHAINS) $(dir $(REVISION_SWAPPED)); then \
	    echo "checks: the scan shift simulation passed swapped chain links"; exit 1; \
	elif grep -q '^scan: chain [0-7] FAIL' $(dir $(REVISION_SWAPPED))sim.log; then \
	    echo "checks: the scan shift simulation failed on the revised netlist's swapped chain links, as it must"; \
	else echo "checks: the scan shift simulation did not reach a verdict on swapped chain links"; exit 1; fi

# Four-state reset simulation of the revised netlist
revision-reset-x:
	@$(RESET_RUN) $(REVISION_CHECKS_DIR)/reset_x $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v \
	    $(REVISED_NETLIST)

REVISION_RESET_CUT = $(REVISION_CHECKS_DIR)/reset_x_bad/reset_cut.v
revision-reset-x-bad:
	@mkdir -p $(dir $(REVISION_RESET_CUT)) && rm -f $(dir $(REVISION_RESET_CUT))sim.log
	@python3 $(ROOT_DIR)/tests/cases/reset_cut.py $(REVISED_NETLIST) $(REVISION_RESET_CUT)
	@if $(RESET_RUN) $(dir $(REVISION_RESET_CUT)) $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v \
	    $(REVISION_RESET_CUT); then \
	    echo "checks: the reset simulation passed a flop without reset"; exit 1; \
	elif grep -q '^reset: FAIL, [1-9]' $(dir $(REVISION_RESET_CUT))sim.log \
	    && grep -q '^reset: s_axil_rvalid is x' $(dir $(REVISION_RESET_CUT))sim.log; then \
	    echo "checks: the reset simulation failed on the revised netlist's flop without reset, as it must"; \
	else echo "checks: the reset simulation did not reach the verdict on the flop without reset"; exit 1; fi

# Spares used and left
# The table compares the revised DEF with the grade's. It fails on a used spare
# with an input on no net, on an undriven net or still on a tie net, or with an
# open output. REVISION_SPARE_TIED lists used spare inputs, as CELL/PIN, that
# are meant to stay on a tie net.
SPARE_USE_TABLE ?= $(REVISION_LAYOUT_DIR)/spare_use.rst
SPARE_USE_DOC ?= $(ROOT_DIR)/doc/integration.rst
REVISION_SPARE_TIED ?=
SPARE_USE_SCRIPT = python3 $(ROOT_DIR)/flow/scripts/spare_table.py $(addprefix --lef ,$(SC_LEF) $(ADDITIONAL_LEFS))
SPARE_USE_RUN = $(SPARE_USE_SCRIPT) $(addprefix --tied ,$(REVISION_SPARE_TIED))

spare-use-table:
	@$(SPARE_USE_RUN) --grade $(GRADE_DEF) $(REVISED_DEF) $(SPARE_USE_TABLE)

# Write the table into the integration notes, between its two marker comments
spare-use-doc:
	@$(SPARE_USE_RUN) --grade $(GRADE_DEF) --into $(SPARE_USE_DOC) $(REVISED_DEF) $(SPARE_USE_TABLE)

# Check a rewired cluster with one used input on no net and one still tied
# The revision's list of inputs that stay tied does not apply to it.
SPARE_USE_BAD = $(REVISION_CHECKS_DIR)/spare_use_bad
spare-use-table-bad:
	@mkdir -p $(REVISION_CHECKS_DIR)
	@if $(SPARE_USE_SCRIPT) --grade $(ROOT_DIR)/tests/cases/spare_use_grade.def $(ROOT_DIR)/tests/cases/spare_use_bad.def \
	    $(SPARE_USE_BAD).rst > $(SPARE_USE_BAD).log 2>&1; then \
	    cat $(SPARE_USE_BAD).log; echo "checks: the spare use table passed faulty used spares"; exit 1; \
	fi; grep -E '^spare_table: (unconnected|used spare|FAIL)' $(SPARE_USE_BAD).log
	@grep -q '^spare_table: unconnected input spare_0_nand2_0/B$$' $(SPARE_USE_BAD).log \
	    && grep -q '^spare_table: used spare spare_0_nor2_0 has input B still tied to spare_0_low_1$$' $(SPARE_USE_BAD).log \
	    && grep -q '^spare_table: FAIL (2 faults in the spares)$$' $(SPARE_USE_BAD).log \
	    && echo "checks: the spare use table failed on the floating and the tied input of used spares, as it must" \
	    || { echo "checks: the spare use table did not judge the faulty used spares"; exit 1; }
