# Unit simulation of the window manager's drop counts
# DROP_STALE needs millions of cycles to saturate through the ports, so this
# bench drives the window manager's discard inputs directly.

REVISION_UNIT_TOP = window_manager_saturate_tb
REVISION_UNIT_DIR = $(REVISION_DIR)/unit
REVISION_UNIT_BENCH = $(REVISION_SRC)/tb/window_manager_saturate_tb.sv
REVISION_UNIT_RTL = scawtite_pkg.sv sync_2ff.sv clock_gate.sv window_manager.sv

.PHONY: revision-unit revision-unit-released

# Build the unit bench on the RTL of one folder and run it
# $(1) is the RTL folder, $(2) the run's folder.
define revision_unit_run
	@rm -rf $(2) && mkdir -p $(2)
	@echo "unit: building $(REVISION_UNIT_TOP) on $(1)"
	@verilator --binary --timing --timescale 1ns/1ps -j 4 \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	    --Mdir $(2)/obj --top-module $(REVISION_UNIT_TOP) -o unit \
	    $(addprefix $(1)/,$(REVISION_UNIT_RTL)) $(ROOT_DIR)/tb/cells/sg13g2_slgcp_1.v \
	    $(REVISION_UNIT_BENCH) > $(2)/build.log 2>&1 || \
	    { tail -20 $(2)/build.log; echo "unit: the build failed, see $(2)/build.log"; exit 1; }
	@echo "unit: running, log in $(2)/run.log"
	@$(2)/obj/unit > $(2)/run.log 2>&1; echo $$? > $(2)/status
	@grep -E '^(\[cycle|ERROR|UNIT)' $(2)/run.log | head -30
endef

# Patched window manager: passes only on its PASS line
revision-unit: $(REVISION_STAMPS)/src.done
	$(call revision_unit_run,$(REVISION_SRC)/rtl,$(REVISION_UNIT_DIR)/patched)
	@log=$(REVISION_UNIT_DIR)/patched/run.log; \
	if [ "$$(cat $(REVISION_UNIT_DIR)/patched/status)" = 0 ] && grep -qx 'UNIT PASS' $$log && \
	    ! grep -q '^ERROR' $$log; then \
	    echo "unit: the patched window manager holds both counts at 0xFFFF"; \
	else echo "unit: FAIL on the patched window manager"; exit 1; fi

# Released window manager: passes only when the bench fails, and its first
# error is the stale count leaving 0xFFFF
revision-unit-released: $(REVISION_STAMPS)/src.done
	$(call revision_unit_run,$(ROOT_DIR)/rtl,$(REVISION_UNIT_DIR)/released)
	@log=$(REVISION_UNIT_DIR)/released/run.log; \
	if [ "$$(cat $(REVISION_UNIT_DIR)/released/status)" = 0 ] || grep -qx 'UNIT PASS' $$log; then \
	    echo "unit: the bench passed the released window manager, whose counts wrap"; exit 1; \
	elif ! grep -q '^UNIT FAIL' $$log; then \
	    echo "unit: the bench reached no verdict on the released window manager"; exit 1; \
	elif grep -m 1 '^ERROR' $$log | grep -q '^ERROR saturation: .*stale count'; then \
	    echo "unit: the bench failed on the released window manager at the stale count's limit, as it must"; \
	else echo "unit: the bench failed on the released window manager, but first on another check"; exit 1; fi
