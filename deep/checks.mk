# Deep-history derivative checks
# They judge the derivative's routed layout from make deep-route. The targets
# named derivative-* run inside the derivative's flow make, so that its
# macros, folders and settings apply; make deep-checks and deep-checks-bad
# start them there. Its scan chains are new, so they are traced afresh and
# held to the chain report of its own flow.

DERIVATIVE_NETLIST = $(ORFS_RESULTS)/6_final.v
DERIVATIVE_DB = $(ORFS_RESULTS)/6_final.odb
DERIVATIVE_CHECKS_DIR = $(BUILD_DIR)/checks
DERIVATIVE_CHECK_TARGETS = derivative-banned-cells derivative-hold-cells derivative-density \
    derivative-floorplan derivative-gate-scan-enable derivative-scan-shift derivative-reset-x \
    derivative-spare-table
DERIVATIVE_BAD_TARGETS = derivative-banned-cells-bad derivative-floorplan-bad derivative-gate-scan-enable-bad \
    derivative-scan-shift-bad derivative-reset-x-bad derivative-spare-table-bad

.PHONY: deep-checks deep-checks-bad derivative-checks derivative-checks-bad
.PHONY: $(DERIVATIVE_CHECK_TARGETS) $(DERIVATIVE_BAD_TARGETS)

deep-checks: $(DEEP_STAMPS)/src.done
	@$(DEEP_FLOW) BUILD_DIR=$(DEEP_DIR) RTL_FILES="$(DEEP_RTL)" derivative-checks

deep-checks-bad: $(DEEP_STAMPS)/src.done
	@$(DEEP_FLOW) BUILD_DIR=$(DEEP_DIR) RTL_FILES="$(DEEP_RTL)" derivative-checks-bad

derivative-checks:
	$(call run_targets,$(DERIVATIVE_CHECK_TARGETS))

derivative-checks-bad:
	$(call run_targets,$(DERIVATIVE_BAD_TARGETS))

# No banned cell in the routed netlist
derivative-banned-cells:
	@python3 $(ROOT_DIR)/checks/banned_cells.py $(DERIVATIVE_NETLIST) $(GRADE_DONT_USE)

derivative-banned-cells-bad:
	@mkdir -p $(DERIVATIVE_CHECKS_DIR)
	@python3 $(ROOT_DIR)/tests/cases/banned_insert.py $(DERIVATIVE_NETLIST) $(DERIVATIVE_CHECKS_DIR)/banned.v
	@if python3 $(ROOT_DIR)/checks/banned_cells.py $(DERIVATIVE_CHECKS_DIR)/banned.v $(GRADE_DONT_USE) \
	    > $(DERIVATIVE_CHECKS_DIR)/banned_cells_bad.log 2>&1; then \
	    cat $(DERIVATIVE_CHECKS_DIR)/banned_cells_bad.log; echo "checks: the banned cell check passed a banned cell"; exit 1; \
	fi; cat $(DERIVATIVE_CHECKS_DIR)/banned_cells_bad.log
	@grep -q '^check banned_cells: FAIL (1 of' $(DERIVATIVE_CHECKS_DIR)/banned_cells_bad.log \
	    && echo "checks: the banned cell check failed on the derivative's netlist with a banned cell, as it must" \
	    || { echo "checks: the banned cell check did not judge the banned cell"; exit 1; }

# Hold cells under 10% of cell area, spare cells counted as cells
derivative-hold-cells: HOLD_RULES = eco
derivative-hold-cells:
	@HOLD_LAYOUT=$(DERIVATIVE_DB) $(HOLD_RUN)

# Local placement density
derivative-density:
	@DENSITY_LAYOUT=$(DERIVATIVE_DB) $(DENSITY_RUN)

# Floorplan and scan rules of the derivative on its placed layout
derivative-floorplan:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) deep-floorplan-check

derivative-floorplan-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) deep-floorplan-check-bad

# Scan enable of every clock gate
derivative-gate-scan-enable:
	@$(GATE_CHECK) $(DERIVATIVE_NETLIST)

derivative-gate-scan-enable-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gate-scan-enable-bad \
	    GATE_NETLIST=$(DERIVATIVE_NETLIST) GATE_CHECK_DIR=$(DERIVATIVE_CHECKS_DIR)/gate_scan_enable

# Scan shift through every chain of the routed netlist
derivative-scan-shift:
	@mkdir -p $(DERIVATIVE_CHECKS_DIR)/scan_shift
	@$(SCAN_TRACE) $(DERIVATIVE_NETLIST) --expect $(SCAN_CHAIN_REPORT) \
	    --out $(DERIVATIVE_CHECKS_DIR)/scan_shift/scan_chains.txt
	@$(SCAN_RUN) $(DERIVATIVE_NETLIST) $(DERIVATIVE_CHECKS_DIR)/scan_shift/scan_chains.txt \
	    $(DERIVATIVE_CHECKS_DIR)/scan_shift

DERIVATIVE_SWAPPED = $(DERIVATIVE_CHECKS_DIR)/scan_shift_bad/swapped.v
derivative-scan-shift-bad:
	@mkdir -p $(dir $(DERIVATIVE_SWAPPED)) && rm -f $(dir $(DERIVATIVE_SWAPPED))sim.log
	@python3 $(ROOT_DIR)/tests/cases/scan_swap.py $(DERIVATIVE_NETLIST) $(DERIVATIVE_SWAPPED)
	@if $(SCAN_RUN) $(DERIVATIVE_SWAPPED) $(SCAN_CHAIN_REPORT) $(dir $(DERIVATIVE_SWAPPED)); then \
	    echo "checks: the scan shift simulation passed swapped chain links"; exit 1; \
	elif grep -q '^scan: chain [0-7] FAIL' $(dir $(DERIVATIVE_SWAPPED))sim.log; then \
	    echo "checks: the scan shift simulation failed on the derivative's swapped chain links, as it must"; \
	else echo "checks: the scan shift simulation did not reach a verdict on swapped chain links"; exit 1; fi

# Four-state reset simulation of the routed netlist
derivative-reset-x:
	@$(RESET_RUN) $(DERIVATIVE_CHECKS_DIR)/reset_x $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v \
	    $(DERIVATIVE_NETLIST)

DERIVATIVE_RESET_CUT = $(DERIVATIVE_CHECKS_DIR)/reset_x_bad/reset_cut.v
derivative-reset-x-bad:
	@mkdir -p $(dir $(DERIVATIVE_RESET_CUT)) && rm -f $(dir $(DERIVATIVE_RESET_CUT))sim.log
	@python3 $(ROOT_DIR)/tests/cases/reset_cut.py $(DERIVATIVE_NETLIST) $(DERIVATIVE_RESET_CUT)
	@if $(RESET_RUN) $(dir $(DERIVATIVE_RESET_CUT)) $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v \
	    $(DERIVATIVE_RESET_CUT); then \
	    echo "checks: the reset simulation passed a flop without reset"; exit 1; \
	elif grep -q '^reset: FAIL, [1-9]' $(dir $(DERIVATIVE_RESET_CUT))sim.log \
	    && grep -q '^reset: s_axil_rvalid is x' $(dir $(DERIVATIVE_RESET_CUT))sim.log; then \
	    echo "checks: the reset simulation failed on the derivative's flop without reset, as it must"; \
	else echo "checks: the reset simulation did not reach the verdict on the flop without reset"; exit 1; fi

# Spare cells of the grade's plan, every input tied
derivative-spare-table:
	@mkdir -p $(DERIVATIVE_CHECKS_DIR)
	@python3 $(ROOT_DIR)/flow/scripts/spare_table.py --lef $(SC_LEF) $(ROUTED_DEF) $(DERIVATIVE_CHECKS_DIR)/spares.rst

derivative-spare-table-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-table-bad
