# Low-power respin checks
# They judge the respin's routed layout from make lp-route, and the sign-off
# run of the respin whose parasitics the clock arrival is measured on. Its
# scan chains are new, so they are traced afresh and held to the chain report
# of its own flow.
LP_RESULTS = $(LP_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LP_NETLIST = $(LP_RESULTS)/6_final.v
LP_DB = $(LP_RESULTS)/6_final.odb
LP_DEF = $(LP_DIR)/scawtite_trg.routed.def
LP_CHAINS = $(LP_DIR)/scan_chains.txt
LP_CHECKS_DIR = $(LP_DIR)/checks
LP_SIGNOFF ?= $(ROOT_DIR)/build/signoff/$(LP_LEVEL)
LP_CHECK_TARGETS = lp-banned-cells lp-hold-cells lp-density lp-pin-order lp-floorplan lp-gate-scan-enable \
    lp-scan-shift lp-reset-x lp-spare-table lp-clock-arrival
LP_BAD_TARGETS = lp-banned-cells-bad lp-pin-order-bad lp-gate-scan-enable-bad lp-scan-shift-bad lp-reset-x-bad \
    lp-clock-arrival-bad power-table-bad

.PHONY: lp-checks lp-checks-bad $(LP_CHECK_TARGETS) $(LP_BAD_TARGETS)

lp-checks:
	$(call run_targets,$(LP_CHECK_TARGETS))

lp-checks-bad:
	$(call run_targets,$(LP_BAD_TARGETS))

# No banned cell in the respin's netlist
lp-banned-cells:
	@python3 $(ROOT_DIR)/checks/banned_cells.py $(LP_NETLIST) $(GRADE_DONT_USE)

lp-banned-cells-bad:
	@mkdir -p $(LP_CHECKS_DIR)
	@python3 $(ROOT_DIR)/tests/cases/banned_insert.py $(LP_NETLIST) $(LP_CHECKS_DIR)/banned.v
	@if python3 $(ROOT_DIR)/checks/banned_cells.py $(LP_CHECKS_DIR)/banned.v $(GRADE_DONT_USE) \
	    > $(LP_CHECKS_DIR)/banned_cells_bad.log 2>&1; then \
	    cat $(LP_CHECKS_DIR)/banned_cells_bad.log; echo "checks: the banned cell check passed a banned cell"; exit 1; \
	fi; cat $(LP_CHECKS_DIR)/banned_cells_bad.log
	@grep -q '^check banned_cells: FAIL (1 of' $(LP_CHECKS_DIR)/banned_cells_bad.log \
	    && echo "checks: the banned cell check failed on the respin's netlist with a banned cell, as it must" \
	    || { echo "checks: the banned cell check did not judge the banned cell"; exit 1; }

# Hold cells under 10% of cell area, spare cells counted as cells
lp-hold-cells: HOLD_RULES = eco
lp-hold-cells:
	@HOLD_LAYOUT=$(LP_DB) $(HOLD_RUN)

# Local placement density
lp-density:
	@DENSITY_LAYOUT=$(LP_DB) $(DENSITY_RUN)

# Pin order equal to the grade's, which is the committed order
lp-pin-order:
	@python3 $(HANDOFF_SCRIPTS)/pin_order.py --check $(LP_DEF) $(PIN_ORDER)

lp-pin-order-bad:
	@mkdir -p $(LP_CHECKS_DIR)
	@python3 $(ROOT_DIR)/tests/cases/pin_order_swap.py $(PIN_ORDER) $(LP_CHECKS_DIR)/pin_order.txt
	@if python3 $(HANDOFF_SCRIPTS)/pin_order.py --check $(LP_DEF) $(LP_CHECKS_DIR)/pin_order.txt \
	    > $(LP_CHECKS_DIR)/pin_order_bad.log 2>&1; then \
	    cat $(LP_CHECKS_DIR)/pin_order_bad.log; echo "checks: the pin order check passed swapped pins"; exit 1; \
	fi; grep -E '^(check |pin_order:)' $(LP_CHECKS_DIR)/pin_order_bad.log
	@grep -q '^check pin_order: FAIL (2 lines differ' $(LP_CHECKS_DIR)/pin_order_bad.log \
	    && echo "checks: the pin order check failed on the respin's layout against swapped pins, as it must" \
	    || { echo "checks: the pin order check did not judge the swapped pins"; exit 1; }

# Floorplan and scan rules on the respin's placed layout
lp-floorplan: $(LP_STAMPS)/src.done
	@$(LP_FLOW) BUILD_DIR=$(LP_DIR) RTL_FILES="$(LP_RTL)" floorplan-check

# Scan enable of every clock gate
lp-gate-scan-enable:
	@$(GATE_CHECK) $(LP_NETLIST)

lp-gate-scan-enable-bad:
	@$(MAKE) --no-print-directory gate-scan-enable-bad GATE_NETLIST=$(LP_NETLIST) GATE_CHECK_DIR=$(LP_CHECKS_DIR)/gate_scan_enable

# Scan shift through every chain of the respin's routed netlist
lp-scan-shift:
	@mkdir -p $(LP_CHECKS_DIR)/scan_shift
	@$(SCAN_TRACE) $(LP_NETLIST) --expect $(LP_CHAINS) --out $(LP_CHECKS_DIR)/scan_shift/scan_chains.txt
	@$(SCAN_RUN) $(LP_NETLIST) $(LP_CHECKS_DIR)/scan_shift/scan_chains.txt $(LP_CHECKS_DIR)/scan_shift

LP_SWAPPED = $(LP_CHECKS_DIR)/scan_shift_bad/swapped.v
lp-scan-shift-bad:
	@mkdir -p $(dir $(LP_SWAPPED)) && rm -f $(dir $(LP_SWAPPED))sim.log
	@python3 $(ROOT_DIR)/tests/cases/scan_swap.py $(LP_NETLIST) $(LP_SWAPPED)
	@if $(SCAN_RUN) $(LP_SWAPPED) $(LP_CHAINS) $(dir $(LP_SWAPPED)); then \
	    echo "checks: the scan shift simulation passed swapped chain links"; exit 1; \
	elif grep -q '^scan: chain [0-7] FAIL' $(dir $(LP_SWAPPED))sim.log; then \
	    echo "checks: the scan shift simulation failed on the respin's swapped chain links, as it must"; \
	else echo "checks: the scan shift simulation did not reach a verdict on swapped chain links"; exit 1; fi

# Four-state reset simulation of the respin's routed netlist
lp-reset-x:
	@$(RESET_RUN) $(LP_CHECKS_DIR)/reset_x $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v $(LP_NETLIST)

LP_RESET_CUT = $(LP_CHECKS_DIR)/reset_x_bad/reset_cut.v
lp-reset-x-bad:
	@mkdir -p $(dir $(LP_RESET_CUT)) && rm -f $(dir $(LP_RESET_CUT))sim.log
	@python3 $(ROOT_DIR)/tests/cases/reset_cut.py $(LP_NETLIST) $(LP_RESET_CUT)
	@if $(RESET_RUN) $(dir $(LP_RESET_CUT)) $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v \
	    $(LP_RESET_CUT); then \
	    echo "checks: the reset simulation passed a flop without reset"; exit 1; \
	elif grep -q '^reset: FAIL, [1-9]' $(dir $(LP_RESET_CUT))sim.log \
	    && grep -q '^reset: s_axil_rvalid is x' $(dir $(LP_RESET_CUT))sim.log; then \
	    echo "checks: the reset simulation failed on the respin's flop without reset, as it must"; \
	else echo "checks: the reset simulation did not reach the verdict on the flop without reset"; exit 1; fi

# Spare cells of the grade's plan, every input tied
lp-spare-table:
	@mkdir -p $(LP_CHECKS_DIR)
	@python3 $(ROOT_DIR)/flow/scripts/spare_table.py --lef $(SC_LEF) $(LP_DEF) $(LP_CHECKS_DIR)/spares.rst

# Mean clock arrival within 50 ps of the grade's, at every corner
LP_ARRIVAL = ARRIVAL_DEF=$(LP_DEF) ARRIVAL_SIGNOFF=$(LP_SIGNOFF) ARRIVAL_OUT=$(LP_CHECKS_DIR)/clock_arrival \
    ARRIVAL_CONFIG=$(ROOT_DIR)/signoff/$(LP_LEVEL).toml

lp-clock-arrival:
	@$(MAKE) --no-print-directory clock-arrival $(LP_ARRIVAL)

lp-clock-arrival-bad:
	@$(MAKE) --no-print-directory clock-arrival-bad $(LP_ARRIVAL)
