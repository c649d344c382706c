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
