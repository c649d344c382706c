# Deep-history derivative: testbench runs

# The runner, bench and model are the derivative's patched copies. Its design
# description names the copies in the default folder, so every target runs
# on a copy of the description that names $(DEEP_SRC) instead.
DEEP_BENCH_DIR = $(DEEP_DIR)/bench
DEEP_BENCH_DESIGN = $(DEEP_BENCH_DIR)/design.json
DEEP_BENCH_LOGS = $(DEEP_DIR)/tb_runs
DEEP_BENCH_JOBS ?= 6
DEEP_BENCH_SECONDS = 40
DEEP_BENCH_RUN = BENCH_ROOT=$(ROOT_DIR) BENCH_DESIGN=$(DEEP_BENCH_DESIGN) BENCH_OUT=$(DEEP_BENCH_DIR) \
    JOBS=$(DEEP_BENCH_JOBS) bash $(DEEP_SRC)/tb/run.sh

.PHONY: deep-bench deep-bench-readout-limit deep-bench-readout-over deep-stale-before deep-reset-flag-mutant

# Check where a description's sources lie
# $(1) is the description, $(2) the folder of its RTL, $(3) that of its bench and model.
define deep_check_sources
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    bad = [p for p in d["files"] if not p.startswith(sys.argv[2])] + \
	          [p for p in d["bench"]["files"] + [d["model"]] if not p.startswith(sys.argv[3])]; \
	    sys.exit("deep: %s names sources outside %s and %s: %s" % (sys.argv[1], sys.argv[2], sys.argv[3], " ".join(bad)) if bad else 0)' \
	    $(1) $(2) $(3)
endef

$(DEEP_BENCH_DESIGN): $(ROOT_DIR)/designs/$(DEEP_LEVEL).json $(DEEP_STAMPS)/src.done
	@mkdir -p $(@D)
	@sed 's@"build/$(DEEP_LEVEL)/src/@"$(DEEP_SRC)/@' $< > $@.new
	$(call deep_check_sources,$@.new,$(DEEP_SRC)/rtl/,$(DEEP_SRC)/)
	@mv $@.new $@

# Every run at the derivative's clocks
# The runner judges each run by its log, and its summary must count every run
# of the description as passed, all within the bench's 40 seconds.
DEEP_NOMINAL_LOGS = $(DEEP_BENCH_LOGS)/nominal
deep-bench: $(DEEP_BENCH_DESIGN)
	@rm -rf $(DEEP_NOMINAL_LOGS) && mkdir -p $(DEEP_NOMINAL_LOGS)
	@echo "deep-bench: every run of designs/$(DEEP_LEVEL).json at 6.666 and 10.0 ns, logs in $(DEEP_NOMINAL_LOGS)"
	@BENCH_LOGS=$(DEEP_NOMINAL_LOGS) SAMPLE_PERIOD_NS=6.666 READOUT_PERIOD_NS=10.0 \
	    $(DEEP_BENCH_RUN) 2>&1 | tee $(DEEP_NOMINAL_LOGS)/runner.log
	@runner=$(DEEP_NOMINAL_LOGS)/runner.log; \
	runs=$$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DEEP_BENCH_DESIGN)); \
	logs=$$(ls $(DEEP_NOMINAL_LOGS)/run.*.log 2>/dev/null | wc -l); \
	passed=$$(grep -c '^PASS  ' $$runner); \
	seconds=$$(awk '/^(PASS|FAIL)  / { for (i = 3; i <= NF; i++) if ($$(i + 1) == "s") { total += $$i; break } } END { printf "%.1f", total }' $$runner); \
	if ! grep -qx "$$runs passed, 0 failed" $$runner; then \
	    echo "deep-bench: FAIL, the runner did not pass all $$runs runs"; exit 1; \
	elif [ "$$logs" != "$$runs" ] || [ "$$passed" != "$$runs" ]; then \
	    echo "deep-bench: FAIL, $$logs run logs and $$passed passing lines for $$runs runs"; exit 1; \
	elif awk -v s=$$seconds -v limit=$(DEEP_BENCH_SECONDS) 'BEGIN { exit !(s >= limit) }'; then \
	    echo "deep-bench: FAIL, the runs took $$seconds s together, $(DEEP_BENCH_SECONDS) s is the bench's limit"; exit 1; \
	else echo "deep-bench: PASS, $$runs of $$runs runs passed in $$seconds s together"; fi

# Readout clock requirement of the derivative
# At a 6.666 ns sample period the readout period may be at most 1.8 times as
# long. 11.998 ns is within it and 12.0 ns is 1.8002 periods, so the workload
# must pass at the first, with no window discarded for age, and the bench must
# refuse the second at its start.
DEEP_LIMIT_LOGS = $(DEEP_BENCH_LOGS)/readout_limit
deep-bench-readout-limit: $(DEEP_BENCH_DESIGN)
	@rm -rf $(DEEP_LIMIT_LOGS)/at_11.998 && mkdir -p $(DEEP_LIMIT_LOGS)/at_11.998
	@echo "deep-bench-readout-limit: the workload at 6.666 and 11.998 ns, logs in $(DEEP_LIMIT_LOGS)/at_11.998"
	@BENCH_LOGS=$(DEEP_LIMIT_LOGS)/at_11.998 SAMPLE_PERIOD_NS=6.666 READOUT_PERIOD_NS=11.998 \
	    $(DEEP_BENCH_RUN) +test=workload > $(DEEP_LIMIT_LOGS)/at_11.998.log 2>&1 || true
	@log=$(DEEP_LIMIT_LOGS)/at_11.998/run.test=workload.log; \
	if [ ! -f $$log ]; then cat $(DEEP_LIMIT_LOGS)/at_11.998.log; echo "deep-bench-readout-limit: FAIL, no run log, so no verdict"; exit 1; fi; \
	grep -E '^(scawtite_trg_tb: readout period|FIGURE|ERROR|BENCH)' $$log; \
	if ! grep -q '^scawtite_trg_tb: readout period 11.998 ns' $$log; then \
	    echo "deep-bench-readout-limit: FAIL, the run did not take a readout period of 11.998 ns"; exit 1; \
	elif [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	    echo "deep-bench-readout-limit: FAIL, the workload failed at the requirement's limit"; exit 1; \
	elif ! grep -qx 'FIGURE stale_windows 0' $$log; then \
	    echo "deep-bench-readout-limit: FAIL, no line FIGURE stale_windows 0"; exit 1; \
	else echo "deep-bench-readout-limit: PASS, the workload passed at 11.998 ns with no window discarded for age"; fi

deep-bench-readout-over: $(DEEP_BENCH_DESIGN)
	@rm -rf $(DEEP_LIMIT_LOGS)/at_12.0 && mkdir -p $(DEEP_LIMIT_LOGS)
	@echo "deep-bench-readout-over: the workload at 6.666 and 12.0 ns, over the requirement"
	@if BENCH_LOGS=$(DEEP_LIMIT_LOGS)/at_12.0 SAMPLE_PERIOD_NS=6.666 READOUT_PERIOD_NS=12.0 \
	    $(DEEP_BENCH_RUN) +test=workload > $(DEEP_LIMIT_LOGS)/at_12.0.log 2>&1; then \
	    cat $(DEEP_LIMIT_LOGS)/at_12.0.log; echo "deep-bench-readout-over: FAIL, a run passed at 12.0 ns, over the requirement"; exit 1; \
	fi
	@log=$(DEEP_LIMIT_LOGS)/at_12.0/run.test=workload.log; \
	if [ ! -f $$log ]; then cat $(DEEP_LIMIT_LOGS)/at_12.0.log; echo "deep-bench-readout-over: FAIL, no run log, so no verdict"; exit 1; fi; \
	grep -E '^(ERROR|BENCH)' $$log; \
	if grep -q '^BENCH FAIL: the clocks break the readout clock requirement' $$log \
	    && ! grep -q '^\[[0-9.]* ns\] ' $$log; then \
	    echo "deep-bench-readout-over: PASS, the run at 12.0 ns failed at its start on the readout clock requirement"; \
	else echo "deep-bench-readout-over: FAIL, the run at 12.0 ns did not fail at its start on the readout clock requirement"; exit 1; fi

# Stale windows before the derivative
# The released bench on the released RTL, which is the 150 MHz grade's, at the
# grade's clocks. That bench prints no stale figure, so the count is taken from
# its accounting note.
DEEP_BEFORE_DIR = $(DEEP_DIR)/stale_before
deep-stale-before:
	@rm -rf $(DEEP_BEFORE_DIR)/logs && mkdir -p $(DEEP_BEFORE_DIR)
	@echo "deep-stale-before: the released bench and RTL, the workload at 6.666 and 7.667 ns, logs in $(DEEP_BEFORE_DIR)/logs"
	@BENCH_OUT=$(DEEP_BEFORE_DIR) BENCH_LOGS=$(DEEP_BEFORE_DIR)/logs JOBS=$(DEEP_BENCH_JOBS) \
	    SAMPLE_PERIOD_NS=6.666 READOUT_PERIOD_NS=7.667 \
	    bash $(ROOT_DIR)/tb/run.sh +test=workload 2>&1 | tee $(DEEP_BEFORE_DIR)/runner.log
	@log=$(DEEP_BEFORE_DIR)/logs/run.test=workload.log; \
	if [ ! -f $$log ]; then echo "deep-stale-before: FAIL, no run log"; exit 1; fi; \
	note=$$(grep -E '^\[[0-9.]+ ns\] workload: .*, DROP_STALE [0-9]+, ' $$log | tail -1); \
	if [ -z "$$note" ]; then echo "deep-stale-before: FAIL, no accounting note with DROP_STALE in $$log"; exit 1; fi; \
	echo "$$note"; \
	stale=$$(echo "$$note" | sed -E 's/.*, DROP_STALE ([0-9]+), .*/\1/'); \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	    echo "deep-stale-before: FAIL, the released workload failed, DROP_STALE $$stale"; exit 1; \
	else echo "deep-stale-before: PASS, DROP_STALE $$stale in the released workload at 6.666 and 7.667 ns"; fi

# Reset flag one step late
# The capture register takes its flag from the data register alone, without
# the synchronized sample reset, so a word that moves into it as the reset is
# seen keeps its flag clear for its first beat. The sample reset run must fail
# on that beat, which leaves after the readout side has learned of the reset.
DEEP_MUTANT_DIR = $(DEEP_DIR)/reset_flag_mutant
DEEP_MUTANT_FILE = $(DEEP_MUTANT_DIR)/rtl/window_manager.sv
DEEP_MUTANT_LOG = $(DEEP_MUTANT_DIR)/logs/run.test=reset_sample.log
deep-reset-flag-mutant: $(DEEP_BENCH_DESIGN)
	@rm -rf $(DEEP_MUTANT_DIR) && mkdir -p $(DEEP_MUTANT_DIR)
	@cp -r $(DEEP_SRC)/rtl $(DEEP_MUTANT_DIR)/rtl
	@count=$$(grep -cF 'capture_flag <= data_flag || sample_reset_seen;' $(DEEP_MUTANT_FILE)); \
	if [ "$$count" != 1 ]; then \
	    echo "deep-reset-flag-mutant: FAIL, the capture flag's load appears $$count times in window_manager.sv, not once"; exit 1; fi
	@sed -i 's/capture_flag <= data_flag || sample_reset_seen;/capture_flag <= data_flag;/' $(DEEP_MUTANT_FILE)
	@if cmp -s $(DEEP_MUTANT_FILE) $(DEEP_SRC)/rtl/window_manager.sv; then \
	    echo "deep-reset-flag-mutant: FAIL, the edit left window_manager.sv as it was"; exit 1; fi
	@echo "deep-reset-flag-mutant: window_manager.sv in $(DEEP_MUTANT_DIR)/rtl:"
	@diff $(DEEP_SRC)/rtl/window_manager.sv $(DEEP_MUTANT_FILE) || true
	@sed 's@"$(DEEP_SRC)/rtl/@"$(DEEP_MUTANT_DIR)/rtl/@' $(DEEP_BENCH_DESIGN) > $(DEEP_MUTANT_DIR)/design.json
	$(call deep_check_sources,$(DEEP_MUTANT_DIR)/design.json,$(DEEP_MUTANT_DIR)/rtl/,$(DEEP_SRC)/)
	@echo "deep-reset-flag-mutant: the sample reset run on the mutant, at 6.666 and 10.0 ns"
	@BENCH_ROOT=$(ROOT_DIR) BENCH_DESIGN=$(DEEP_MUTANT_DIR)/design.json BENCH_OUT=$(DEEP_MUTANT_DIR) \
	    BENCH_LOGS=$(DEEP_MUTANT_DIR)/logs JOBS=$(DEEP_BENCH_JOBS) SAMPLE_PERIOD_NS=6.666 READOUT_PERIOD_NS=10.0 \
	    bash $(DEEP_SRC)/tb/run.sh +test=reset_sample > $(DEEP_MUTANT_DIR)/runner.log 2>&1 || true
	@if [ ! -f $(DEEP_MUTANT_LOG) ]; then \
	    tail -20 $(DEEP_MUTANT_DIR)/runner.log; echo "deep-reset-flag-mutant: FAIL, no run log, so no verdict"; exit 1; fi
	@log=$(DEEP_MUTANT_LOG); \
	first=$$(grep -m 1 '^ERROR' $$log); \
	grep -m 5 '^ERROR' $$log; grep -E '^BENCH' $$log; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "deep-reset-flag-mutant: FAIL, the sample reset run passed on the mutant"; exit 1; \
	elif ! grep -q '^BENCH FAIL' $$log; then \
	    echo "deep-reset-flag-mutant: FAIL, the sample reset run reached no verdict"; exit 1; \
	elif ! echo "$$first" | grep -q 'of a reset epoch streamed unflagged'; then \
	    echo "deep-reset-flag-mutant: FAIL, the sample reset run failed first on another check"; exit 1; \
	else echo "deep-reset-flag-mutant: PASS, the sample reset run failed on the mutant with an unflagged beat after the reset"; fi

# Sweep at the released rise word
# A copy of the bench with the sweep's rise back at word 512, which a
# 1,024-word bank keeps at address 512. The sample reset run must fail on the
# check that the swept word lies at address 0.
DEEP_SWEEP_BAD_DIR = $(DEEP_DIR)/sweep_address_bad
DEEP_SWEEP_BAD_TB = $(DEEP_SWEEP_BAD_DIR)/tb/scawtite_trg_tb.sv
DEEP_SWEEP_BAD_LOG = $(DEEP_SWEEP_BAD_DIR)/logs/run.test=reset_sample.log
.PHONY: deep-sweep-address-bad
deep-sweep-address-bad: $(DEEP_BENCH_DESIGN)
	@rm -rf $(DEEP_SWEEP_BAD_DIR) && mkdir -p $(DEEP_SWEEP_BAD_DIR)
	@cp -r $(DEEP_SRC)/tb $(DEEP_SWEEP_BAD_DIR)/tb
	@count=$$(grep -cF 'localparam int RISE_WORD = HISTORY_WORDS;' $(DEEP_SWEEP_BAD_TB)); \
	if [ "$$count" != 1 ]; then \
	    echo "deep-sweep-address-bad: FAIL, the rise word appears $$count times in the bench, not once"; exit 1; fi
	@sed -i 's/localparam int RISE_WORD = HISTORY_WORDS;/localparam int RISE_WORD = 512;/' $(DEEP_SWEEP_BAD_TB)
	@sed 's@"$(DEEP_SRC)/tb/@"$(DEEP_SWEEP_BAD_DIR)/tb/@' $(DEEP_BENCH_DESIGN) > $(DEEP_SWEEP_BAD_DIR)/design.json
	@grep -q '"$(DEEP_SWEEP_BAD_DIR)/tb/scawtite_trg_tb.sv"' $(DEEP_SWEEP_BAD_DIR)/design.json \
	    || { echo "deep-sweep-address-bad: FAIL, the description does not name the edited bench"; exit 1; }
	@echo "deep-sweep-address-bad: the sample reset run with the rise at word 512, at 6.666 and 10.0 ns"
	@BENCH_ROOT=$(ROOT_DIR) BENCH_DESIGN=$(DEEP_SWEEP_BAD_DIR)/design.json BENCH_OUT=$(DEEP_SWEEP_BAD_DIR) \
	    BENCH_LOGS=$(DEEP_SWEEP_BAD_DIR)/logs JOBS=$(DEEP_BENCH_JOBS) SAMPLE_PERIOD_NS=6.666 READOUT_PERIOD_NS=10.0 \
	    bash $(DEEP_SWEEP_BAD_DIR)/tb/run.sh +test=reset_sample > $(DEEP_SWEEP_BAD_DIR)/runner.log 2>&1 || true
	@if [ ! -f $(DEEP_SWEEP_BAD_LOG) ]; then \
	    tail -20 $(DEEP_SWEEP_BAD_DIR)/runner.log; echo "deep-sweep-address-bad: FAIL, no run log, so no verdict"; exit 1; fi
	@log=$(DEEP_SWEEP_BAD_LOG); grep -m 3 '^ERROR' $$log; grep -E '^BENCH' $$log; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "deep-sweep-address-bad: FAIL, the sample reset run passed with the rise at word 512"; exit 1; \
	elif ! grep -q '^ERROR.*the swept word 512 lies at address 512 of a 1024-word bank, not at address 0' $$log; then \
	    echo "deep-sweep-address-bad: FAIL, the run did not fail on the swept word's address"; exit 1; \
	else echo "deep-sweep-address-bad: PASS, the sample reset run failed on the swept word's address"; fi

# Start ages against the window manager
# The bench runs under a probe that reads the window manager's start check.
# At 10.0 and 11.998 ns every start age that the workload times from a tag
# beat must lie within the bench's two cycles of rounding of the start edge,
# and the measured age must trail that edge by no more than the bench's lag.
DEEP_AGE_DIR = $(DEEP_DIR)/start_ages
DEEP_AGE_PROBE = $(DEEP_SRC)/tb/start_age_probe.sv
DEEP_AGE_PERIODS = 10.0 11.998
DEEP_AGE_BAD_DIR = $(DEEP_DIR)/start_ages_bad
DEEP_AGE_BAD_TB = $(DEEP_AGE_BAD_DIR)/tb/scawtite_trg_tb.sv
.PHONY: deep-start-ages deep-start-ages-bad

# Write a description whose bench is the probe over a bench file
# $(1) is the bench file, $(2) the description to write.
define deep_age_design
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["bench"]["top"] = "start_age_probe"; \
	    d["bench"]["files"] = [d["model"], sys.argv[2], sys.argv[3]]; \
	    json.dump(d, open(sys.argv[4], "w"), indent=2)' \
	    $(DEEP_BENCH_DESIGN) $(1) $(DEEP_AGE_PROBE) $(2)
endef

# Run the workload under the probe at each readout period
# $(1) is the run folder, holding its description.
define deep_age_runs
	@for period in $(DEEP_AGE_PERIODS); do \
	    echo "deep-start-ages: the workload under the probe at 6.666 and $$period ns"; \
	    BENCH_ROOT=$(ROOT_DIR) BENCH_DESIGN=$(1)/design.json BENCH_OUT=$(1) BENCH_LOGS=$(1)/at_$$period \
	        JOBS=$(DEEP_BENCH_JOBS) SAMPLE_PERIOD_NS=6.666 READOUT_PERIOD_NS=$$period \
	        bash $(DEEP_SRC)/tb/run.sh +test=workload > $(1)/at_$$period.log 2>&1 || true; \
	done
endef

deep-start-ages: $(DEEP_BENCH_DESIGN)
	@rm -rf $(DEEP_AGE_DIR) && mkdir -p $(DEEP_AGE_DIR)
	$(call deep_age_design,$(DEEP_SRC)/tb/scawtite_trg_tb.sv,$(DEEP_AGE_DIR)/design.json)
	$(call deep_age_runs,$(DEEP_AGE_DIR))
	@verdict=0; for period in $(DEEP_AGE_PERIODS); do \
	    log=$(DEEP_AGE_DIR)/at_$$period/run.test=workload.log; \
	    if [ ! -f $$log ]; then tail -20 $(DEEP_AGE_DIR)/at_$$period.log; \
	        echo "deep-start-ages: FAIL at $$period ns, no run log, so no verdict"; verdict=1; continue; fi; \
	    grep -E '^(AGES|ERROR|BENCH)' $$log; \
	    if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	        echo "deep-start-ages: FAIL at $$period ns, the workload failed under the probe"; verdict=1; \
	    elif ! grep -q '^AGES windows [0-9]*, timed [0-9]*, ' $$log || ! grep -q '^AGES PASS' $$log; then \
	        echo "deep-start-ages: FAIL at $$period ns, the probe did not pass the start ages"; verdict=1; \
	    else echo "deep-start-ages: PASS at $$period ns"; fi; \
	done; exit $$verdict

# The same with a bench whose tag beat is taken to come two readout cycles
# after the start edge instead of four and a half, so that its start ages
# are about three cycles too old; the probe must fail on them at both periods.
deep-start-ages-bad: $(DEEP_BENCH_DESIGN)
	@rm -rf $(DEEP_AGE_BAD_DIR) && mkdir -p $(DEEP_AGE_BAD_DIR)
	@cp -r $(DEEP_SRC)/tb $(DEEP_AGE_BAD_DIR)/tb
	@patch --quiet --batch -d $(DEEP_AGE_BAD_DIR) -p1 < $(ROOT_DIR)/tests/cases/deep_tag_delay_short.patch \
	    || { echo "deep-start-ages-bad: FAIL, the bad input does not apply to the bench"; exit 1; }
	$(call deep_age_design,$(DEEP_AGE_BAD_TB),$(DEEP_AGE_BAD_DIR)/design.json)
	$(call deep_age_runs,$(DEEP_AGE_BAD_DIR))
	@verdict=0; for period in $(DEEP_AGE_PERIODS); do \
	    log=$(DEEP_AGE_BAD_DIR)/at_$$period/run.test=workload.log; \
	    if [ ! -f $$log ]; then tail -20 $(DEEP_AGE_BAD_DIR)/at_$$period.log; \
	        echo "deep-start-ages-bad: FAIL at $$period ns, no run log, so no verdict"; verdict=1; continue; fi; \
	    grep -m 3 -E '^ERROR.*start age' $$log; grep -E '^AGES' $$log; \
	    if grep -q '^AGES PASS' $$log || ! grep -q '^AGES FAIL' $$log; then \
	        echo "deep-start-ages-bad: FAIL at $$period ns, the probe passed the bench's wrong ages"; verdict=1; \
	    elif ! grep -q '^ERROR.*start age: window at [0-9]*: the testbench takes' $$log; then \
	        echo "deep-start-ages-bad: FAIL at $$period ns, the probe failed on another check"; verdict=1; \
	    else echo "deep-start-ages-bad: PASS at $$period ns, the probe failed on the bench's wrong start ages"; fi; \
	done; exit $$verdict

# Faults in a copy of the RTL
# One copy of the derivative's RTL carries the faults of
# tests/cases/deep_rtl_faults.py, each switched on by +fault=NAME. The sample
# reset run must pass with none on, and fail on each with its own message.
DEEP_FAULT_DIR = $(DEEP_DIR)/rtl_faults
DEEP_FAULT_RUN = BENCH_ROOT=$(ROOT_DIR) BENCH_DESIGN=$(DEEP_FAULT_DIR)/design.json BENCH_OUT=$(DEEP_FAULT_DIR) \
    JOBS=$(DEEP_BENCH_JOBS) SAMPLE_PERIOD_NS=6.666 READOUT_PERIOD_NS=10.0 bash $(DEEP_SRC)/tb/run.sh
.PHONY: deep-fault-copy deep-stamp-hold-bad deep-history-write-bad deep-late-flags-bad

deep-fault-copy: $(DEEP_BENCH_DESIGN)
	@rm -rf $(DEEP_FAULT_DIR) && mkdir -p $(DEEP_FAULT_DIR)
	@python3 $(ROOT_DIR)/tests/cases/deep_rtl_faults.py $(DEEP_SRC)/rtl $(DEEP_FAULT_DIR)/rtl
	@sed 's@"$(DEEP_SRC)/rtl/@"$(DEEP_FAULT_DIR)/rtl/@' $(DEEP_BENCH_DESIGN) > $(DEEP_FAULT_DIR)/design.json
	$(call deep_check_sources,$(DEEP_FAULT_DIR)/design.json,$(DEEP_FAULT_DIR)/rtl/,$(DEEP_SRC)/)
	@echo "deep-fault-copy: the sample reset run on the copy with no fault on, at 6.666 and 10.0 ns"
	@BENCH_LOGS=$(DEEP_FAULT_DIR)/none $(DEEP_FAULT_RUN) +test=reset_sample > $(DEEP_FAULT_DIR)/none.log 2>&1 || true
	@log=$(DEEP_FAULT_DIR)/none/run.test=reset_sample.log; \
	if [ ! -f $$log ]; then tail -20 $(DEEP_FAULT_DIR)/none.log; echo "deep-fault-copy: FAIL, no run log, so no verdict"; exit 1; fi; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	    grep -m 5 '^ERROR' $$log; echo "deep-fault-copy: FAIL, the copy fails with no fault on"; exit 1; \
	else echo "deep-fault-copy: PASS with no fault on"; fi

# Run the sample reset run with one fault on and require its first error
# $(1) is the target, $(2) the fault, $(3) the first error's pattern.
define deep_fault_run
	@BENCH_LOGS=$(DEEP_FAULT_DIR)/$(2) $(DEEP_FAULT_RUN) '+test=reset_sample +fault=$(2)' \
	    > $(DEEP_FAULT_DIR)/$(2).log 2>&1 || true
	@log=$$(ls $(DEEP_FAULT_DIR)/$(2)/run.*.log 2>/dev/null | head -1); \
	if [ -z "$$log" ]; then tail -20 $(DEEP_FAULT_DIR)/$(2).log; echo "$(1): FAIL, no run log with $(2) on, so no verdict"; exit 1; fi; \
	first=$$(grep -m 1 '^ERROR' $$log); \
	echo "$(1): $(2): $$(grep -c '^ERROR' $$log) errors shown, the first: $$first"; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "$(1): FAIL, the sample reset run passed with $(2) on"; exit 1; \
	elif ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$(1): FAIL, the sample reset run reached no verdict with $(2) on"; exit 1; \
	elif ! echo "$$first" | grep -qE '$(3)'; then \
	    echo "$(1): FAIL, the sample reset run failed first on another check with $(2) on"; exit 1; \
	else echo "$(1): PASS, the sample reset run failed with $(2) on, as it must"; fi
endef

# Timestamp bits 28 to 31 loaded in every cycle but a pulse's (mutant 93)
deep-stamp-hold-bad: deep-fault-copy
	$(call deep_fault_run,$@,stamp_gate,changed from .* without a pulse)

# History write enabled while the sample domain is in reset (mutant 109)
deep-history-write-bad: deep-fault-copy
	$(call deep_fault_run,$@,write_in_reset,beat 128 \(word [0-9]+\): data [0-9a-f]{24}00000000)

# The sample reset's terms in a word's flag after its read, each taken out.
# The copy also has the term of the data stage's load taken out
# (data_load_flag), which no run sees: the synchronized reset lasts at least
# two readout edges, and the word is flagged by the hold term or at its
# capture on the second.
deep-late-flags-bad: deep-fault-copy
	$(call deep_fault_run,$@,data_hold_flag,of a reset epoch streamed unflagged)
	$(call deep_fault_run,$@,capture_load_flag,of a reset epoch streamed unflagged)
	$(call deep_fault_run,$@,capture_hold_flag,of a reset epoch streamed unflagged)
	$(call deep_fault_run,$@,skid_flag,of a reset epoch streamed unflagged)
