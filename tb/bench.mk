# Testbench runs at chosen clocks
# The bench is built once in build/tb; each clock set keeps its logs apart.

BENCH_BUILD = $(ROOT_DIR)/build/tb
BENCH_LOGS_DIR = $(ROOT_DIR)/build/tb_runs
BENCH_JOBS ?= 8
BENCH_RUN = BENCH_OUT=$(BENCH_BUILD) JOBS=$(BENCH_JOBS) bash $(ROOT_DIR)/tb/run.sh

# Clocks scaled from 115 to 150 MHz on clk_sample, all by one factor
SCALED_SAMPLE_NS = 6.666
SCALED_READOUT_NS = 7.667

.PHONY: bench bench-scaled bench-clocks-bad

# Every run at the specification's clocks
bench:
	@BENCH_LOGS=$(BENCH_LOGS_DIR)/nominal $(BENCH_RUN)

# Every run at the scaled clocks
bench-scaled:
	@BENCH_LOGS=$(BENCH_LOGS_DIR)/scaled SAMPLE_PERIOD_NS=$(SCALED_SAMPLE_NS) \
	    READOUT_PERIOD_NS=$(SCALED_READOUT_NS) $(BENCH_RUN)

# The scaled sample clock with the nominal readout clock breaks the readout
# clock requirement, so the run must fail at its start and say why
CLOCKS_BAD_LOGS = $(BENCH_LOGS_DIR)/clocks_bad
bench-clocks-bad:
	@rm -rf $(CLOCKS_BAD_LOGS)
	@if BENCH_LOGS=$(CLOCKS_BAD_LOGS) SAMPLE_PERIOD_NS=$(SCALED_SAMPLE_NS) READOUT_PERIOD_NS=10.0 \
	    $(BENCH_RUN) +test=workload > $(CLOCKS_BAD_LOGS).log 2>&1; then \
	    cat $(CLOCKS_BAD_LOGS).log; echo "bench: a run passed with clocks that break the readout clock requirement"; exit 1; \
	fi
	@log=$(CLOCKS_BAD_LOGS)/run.test=workload.log; \
	if [ ! -f $$log ]; then cat $(CLOCKS_BAD_LOGS).log; echo "bench: no run log, so no verdict"; exit 1; fi; \
	grep -E '^(ERROR|BENCH)' $$log; \
	if ! grep -q '^BENCH FAIL: the clocks break the readout clock requirement' $$log; then \
	    echo "bench: the run did not fail on the readout clock requirement"; exit 1; \
	elif grep -q '^\[[0-9.]* ns\] ' $$log; then \
	    echo "bench: the run went on past its start before failing"; exit 1; \
	else echo "bench: the run failed at its start on the readout clock requirement, as it must"; fi
