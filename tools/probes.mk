# Probes of synthesis, run by hand; no flow stage reads them

# Clock gating probe
# Synthesizes a small case, an enable register whose synchronous reset comes
# through a reset synchronizer's bypass multiplexer, with the reset pin bounded
# as the design bounds its reset ports or timed, and test mode held off as in
# the functional constraints or timed, and prints the gating note of each of
# the four. It fails where a run fails or prints no such note.
GATING_PROBE_DIR = $(ROOT_DIR)/build/gating_probe
GATING_PROBE_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
.PHONY: gating-probe
gating-probe:
	@mkdir -p $(GATING_PROBE_DIR)
	@for pin in bounded timed; do for mode in held timed; do \
	    log=$(GATING_PROBE_DIR)/pin_$${pin}_mode_$$mode.log; \
	    $(SYNTH_EXE) $(ROOT_DIR)/tools/gating_probe.tcl $(GATING_PROBE_LIB) $$pin $$mode > $$log 2>&1 \
	        || { tail -5 $$log; echo "gating-probe: synthesis failed, reset pin $$pin, test mode $$mode"; exit 1; }; \
	    note=$$(grep -F '[SEQ-011]' $$log) \
	        || { echo "gating-probe: no gating note, reset pin $$pin, test mode $$mode"; exit 1; }; \
	    echo "gating-probe: reset pin $$pin, test mode $$mode: $${note#*: }"; \
	done; done

# Clock gating probe of the respin
# Synthesizes the respin once for each group of registers below, asking for
# clock gates on that group alone, and prints each gating note. The write
# data of the register file are gated in the respin and serve as the control.
# The groups run side by side, each on GATING_PROBE_THREADS threads.
GATING_PROBE_GROUPS = control history_read_address window_counts word_index state_table waiting
GATING_PROBE_control = axil_regs.write_data*
GATING_PROBE_history_read_address = history*.bank.read_address*
GATING_PROBE_window_counts = window_manager.stale_count* window_manager.stale_gray* window_manager.replaced_count* window_manager.replaced_gray*
GATING_PROBE_word_index = window_manager.word_index*
GATING_PROBE_state_table = state_table.address* state_table.byte_mask* state_table.data*
GATING_PROBE_waiting = window_manager.waiting*
GATING_PROBE_THREADS ?= 3
GATING_PROBE_LOGS = $(foreach g,$(GATING_PROBE_GROUPS),$(GATING_PROBE_DIR)/$(g)/probe.log)

define gating_probe_group
$(GATING_PROBE_DIR)/$(1)/probe.log: FORCE
	@rm -rf $(GATING_PROBE_DIR)/$(1) && mkdir -p $(GATING_PROBE_DIR)/$(1)
	@GATING_PROBE_NAMES="$(GATING_PROBE_$(1))" $$(LP_FLOW) FLOW_THREADS=$(GATING_PROBE_THREADS) \
	    BUILD_DIR=$(GATING_PROBE_DIR)/$(1) RTL_FILES="$$(LP_RTL)" \
	    SYNTH_RUN="$(SYNTH_EXE) $(ROOT_DIR)/tools/gating_probe_design.tcl" synth > $$@.tmp 2>&1 \
	    || { tail -5 $$@.tmp; echo "gating-probe-design: synthesis of group $(1) failed"; exit 1; }
	@mv $$@.tmp $$@
endef
$(foreach g,$(GATING_PROBE_GROUPS),$(eval $(call gating_probe_group,$(g))))

.PHONY: gating-probe-design
gating-probe-design:
	@$(MAKE) --no-print-directory lp-src
	@$(MAKE) --no-print-directory -j$(words $(GATING_PROBE_GROUPS)) $(GATING_PROBE_LOGS)
	@for group in $(GATING_PROBE_GROUPS); do \
	    note=$$(grep -F '[SEQ-011]' $(GATING_PROBE_DIR)/$$group/synth/synth.log) \
	        || { echo "gating-probe-design: no gating note for group $$group"; exit 1; }; \
	    echo "gating-probe-design: $$group: $${note#*: }"; \
	done
