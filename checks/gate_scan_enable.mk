# Scan enable of clock gates

GATE_NETLIST ?= $(ORFS_RESULTS)/6_final.v
GATE_CHECK_DIR ?= $(BUILD_DIR)/checks/gate_scan_enable
GATE_CHECK = python3 $(ROOT_DIR)/checks/gate_scan_enable.py

.PHONY: gate-scan-enable gate-scan-enable-bad

gate-scan-enable:
	@$(GATE_CHECK) $(GATE_NETLIST)

# Check a copy with one gate tied low
# Only the check's own verdict on that gate counts, so an unread netlist fails here too.
gate-scan-enable-bad:
	@mkdir -p $(GATE_CHECK_DIR)
	@python3 $(ROOT_DIR)/tests/cases/gate_tie.py $(GATE_NETLIST) $(GATE_CHECK_DIR)/tied.v
	@if $(GATE_CHECK) $(GATE_CHECK_DIR)/tied.v > $(GATE_CHECK_DIR)/tied.log 2>&1; then \
	    cat $(GATE_CHECK_DIR)/tied.log; echo "checks: the clock gate check passed a gate tied low"; exit 1; \
	fi; grep -E '^(check |gate_scan_enable:)' $(GATE_CHECK_DIR)/tied.log
	@grep -q '^check gate_scan_enable: FAIL (1 of [0-9]* gates not on scan_en)' $(GATE_CHECK_DIR)/tied.log \
	    && grep -q '^gate_scan_enable: .* scan enable is driven by sg13g2_tielo gate_tie ' $(GATE_CHECK_DIR)/tied.log \
	    && echo "checks: the clock gate check failed on a gate tied low, as it must" \
	    || { echo "checks: the clock gate check did not judge the gate tied low"; exit 1; }
