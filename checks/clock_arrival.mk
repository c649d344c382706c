# Mean clock arrival against the 150 MHz grade

# Layout and sign-off run
# A layout that takes the grade's place on the chip must keep the grade's mean
# clock arrival at its registers, because the chip balances the block's
# neighbours to it. The grade's own layout and sign-off run are the defaults.
ARRIVAL_DEF ?= $(ROOT_DIR)/build/scawtite_trg_150/scawtite_trg.routed.def
ARRIVAL_SIGNOFF ?= $(ROOT_DIR)/build/signoff/scawtite_trg_150
ARRIVAL_OUT ?= $(dir $(ARRIVAL_DEF))checks/clock_arrival
ARRIVAL_CONFIG ?= $(ROOT_DIR)/signoff/scawtite_trg_150.toml
ARRIVAL_REFERENCE = $(ROOT_DIR)/checks/clock_arrival_grade.tsv
ARRIVAL_SDC = $(ROOT_DIR)/constraints/func.sdc
ARRIVAL_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# Corners
# Each corner is timed in a session of its own with the Liberty files that
# sign-off reads there, so the typical corner takes the SRAMs' typical views.
ARRIVAL_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ARRIVAL_LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
ARRIVAL_LIBS_typ_1p20V_25C = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
ARRIVAL_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)

# Clocks of the func mode of the sign-off configuration, read once
ARRIVAL_CLOCKS ?= $(eval ARRIVAL_CLOCKS := $(shell python3 $(ROOT_DIR)/flow/handoff/grade_sdc.py \
    --settings-of $(ARRIVAL_CONFIG) --mode func))$(ARRIVAL_CLOCKS)

.PHONY: clock-arrival clock-arrival-bad

# Time every corner, then compare with the grade
# $(1) output folder, $(2) script applied in each session after the parasitics
arrival_run = mkdir -p $(1) && rm -f $(1)/*.log && status=0; \
    if [ -z "$(ARRIVAL_CLOCKS)" ]; then echo "check clock_arrival: FAIL (no clocks in $(ARRIVAL_CONFIG))"; exit 1; fi; \
    $(foreach corner,$(ARRIVAL_CORNERS),echo "clock_arrival: timing $(corner)"; \
    env $(ARRIVAL_CLOCKS) ARRIVAL_CORNER=$(corner) ARRIVAL_LIBS="$(ARRIVAL_LIBS_$(corner))" ARRIVAL_LEFS="$(ARRIVAL_LEFS)" \
    ARRIVAL_LAYOUT=$(ARRIVAL_DEF) ARRIVAL_SPEF=$(ARRIVAL_SIGNOFF)/parasitics/$(corner).spef ARRIVAL_SDC=$(ARRIVAL_SDC) \
    ARRIVAL_EDIT=$(2) $(PNR_RUN) $(ROOT_DIR)/checks/clock_arrival.tcl > $(1)/$(corner).log 2>&1 \
    || { status=1; tail -5 $(1)/$(corner).log; }; grep -E '^(clock_delay_chain|arrival):' $(1)/$(corner).log;) \
    python3 $(ROOT_DIR)/checks/clock_arrival.py --reference $(ARRIVAL_REFERENCE) --layout $(ARRIVAL_DEF) \
    --signoff $(ARRIVAL_SIGNOFF) $(foreach corner,$(ARRIVAL_CORNERS),$(1)/$(corner).log) || status=1; \
    [ $$status -eq 0 ]

clock-arrival:
	@$(call arrival_run,$(ARRIVAL_OUT),)

# Time the same layout with three delay cells at the root of clk_sample
# Only clk_sample's three figures may fail, so a session that breaks fails here
# too.
ARRIVAL_BAD_OUT = $(ARRIVAL_OUT)/bad
clock-arrival-bad:
	@mkdir -p $(ARRIVAL_BAD_OUT)
	@if ( $(call arrival_run,$(ARRIVAL_BAD_OUT),$(ROOT_DIR)/tests/cases/clock_delay_chain.tcl) ) \
	    > $(ARRIVAL_BAD_OUT)/check.txt 2>&1; then \
	    cat $(ARRIVAL_BAD_OUT)/check.txt; echo "checks: the clock arrival check passed a delayed clk_sample"; exit 1; \
	fi; cat $(ARRIVAL_BAD_OUT)/check.txt
	@grep -q '^check clock_arrival: FAIL (largest difference [0-9.]* ps, clk_sample at [A-Za-z0-9_]*, 3 of 9 figures over' \
	    $(ARRIVAL_BAD_OUT)/check.txt \
	    && echo "checks: the clock arrival check failed on the delayed clk_sample, as it must" \
	    || { echo "checks: the clock arrival check did not judge the delayed clk_sample"; exit 1; }
