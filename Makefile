# Scawtite-TRG

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/growth.mk
include eco/eco.mk
include eco/saturate/saturate.mk
include eco/saturate/tests.mk
include respin/respin.mk
include respin/power_table.mk
include deep/deep.mk
-include tools/equiv.mk
include tools/probes.mk
include checks/checks.mk
include checks/gate_scan_enable.mk
include checks/clock_arrival.mk
include checks/lp_checks.mk
include flow/handoff.mk
include tb/bench.mk

.PHONY: help ci signoff

# Targets of the 150 MHz grade: any flow target with -150 appended
%-150:
	$(MAKE) --no-print-directory GRADE=150 $*

help:
	@echo "make ci          tests that CI runs: function, flow through placement, checks, equivalence"
	@echo "make synth       synthesis"
	@echo "make place       flow through global placement"
	@echo "make floorplan-check   floorplan and scan rules on the placed design"
	@echo "make bench       every testbench run at the specification's clocks (bench-scaled: all clocks x 115/150)"
	@echo "make signoff     all six levels to GDS, every whole sign-off and the own checks of each"
	@echo "make route-150   the 150 MHz grade to its routed layout (any flow target with -150 builds the grade)"
	@echo "make signoff-150 the whole sign-off of the 150 MHz grade and its own checks"
	@echo "make signoff-frozen   the frozen level alone"
	@echo "make eco         the kit update ECO on the frozen routed database (FROZEN_RESULTS names its folder)"
	@echo "make signoff-eco the whole sign-off of the ECO level and its own checks"
	@echo "make revision    the metal-only revision of the 150 MHz grade, from the grade's routed database"
	@echo "make signoff-revision the whole sign-off of the revision and its own checks"
	@echo "make lp-route    the low-power respin of the 150 MHz grade (any flow target with lp- builds it)"
	@echo "make signoff-lp  the whole sign-off of the respin and its own checks"
	@echo "make handoff     views for chip integration of every signed-off level, in build/handoff"

# Readout clock requirement at 150 MHz
# At a 6.666 ns sample period the readout period may be at most 1.16 times as
# long. 7.732 ns is within it and 7.733 ns is 1.1601 periods, so the bench must
# run at the first and refuse the second at its start.
READOUT_LIMIT_LOGS = $(ROOT_DIR)/build/tb_runs/readout_limit_150
.PHONY: bench-readout-limit bench-readout-over
bench-readout-limit:
	@BENCH_LOGS=$(READOUT_LIMIT_LOGS)/at_7.732 SAMPLE_PERIOD_NS=6.666 READOUT_PERIOD_NS=7.732 $(BENCH_RUN) +test=workload

bench-readout-over:
	@rm -rf $(READOUT_LIMIT_LOGS)/at_7.733 && mkdir -p $(READOUT_LIMIT_LOGS)
	@if BENCH_LOGS=$(READOUT_LIMIT_LOGS)/at_7.733 SAMPLE_PERIOD_NS=6.666 READOUT_PERIOD_NS=7.733 \
	    $(BENCH_RUN) +test=workload > $(READOUT_LIMIT_LOGS)/at_7.733.log 2>&1; then \
	    cat $(READOUT_LIMIT_LOGS)/at_7.733.log; echo "bench: a run passed at 7.733 ns, over the requirement"; exit 1; \
	fi
	@log=$(READOUT_LIMIT_LOGS)/at_7.733/run.test=workload.log; \
	if [ ! -f $$log ]; then cat $(READOUT_LIMIT_LOGS)/at_7.733.log; echo "bench: no run log, so no verdict"; exit 1; fi; \
	grep -E '^(ERROR|BENCH)' $$log; \
	if grep -q '^BENCH FAIL: the clocks break the readout clock requirement' $$log \
	    && ! grep -q '^\[[0-9.]* ns\] ' $$log; then \
	    echo "bench: the run at 7.733 ns failed at its start on the readout clock requirement, as it must"; \
	else echo "bench: the run at 7.733 ns did not fail at its start on the readout clock requirement"; exit 1; fi

# Tests that CI runs
ci: tools-check
	bash .ci/steps.sh

# Feed points of the drop analysis, from the routed layout
.PHONY: power-sources
power-sources: $(ROOT_DIR)/build/scawtite_trg/scawtite_trg.routed.def
	python3 signoff/power_sources.py $< signoff/power_sources.toml

# Whole sign-off of every level, and the project's own checks on each
# The ECO starts from the frozen level's routed database, the 150 MHz grade
# is held to the frozen level's routed outline and pins, the revision starts
# from the grade's routed database, and the low-power respin is held to the
# grade's. The derivative is built in an outline of its own and held to the
# grade's ports and pin order. The sign-off runs are independent. Six whole
# runs side by side do not fit the machine's memory, so the four released
# levels run side by side, each with SIGNOFF_JOBS jobs, and then the respin
# and the derivative one at a time with twice as many, since one process of
# the derivative's sign-off reached 19 GB.
FINAL_DIR = $(ROOT_DIR)/build/scawtite_trg/orfs/results/ihp-sg13g2/scawtite_trg/base
SIGNOFF_JOBS ?= 4
SIGNOFF_LOGS = $(ROOT_DIR)/build/signoff_logs
FROZEN_CHECKS = $(MAKE) --no-print-directory checks SCAN_NETLIST=$(FINAL_DIR)/6_final.v \
    RESET_NETLIST=$(FINAL_DIR)/6_final.v CHECK_LAYOUT=$(FINAL_DIR)/6_final.odb
GRADE_BUILT = route-150 gds-150 routed-def-150 picture-150 kit-update-rules-150
SIGNOFF_LEVELS = scawtite_trg scawtite_trg_eco scawtite_trg_150 scawtite_trg_150_eco
REVISION_BUILT = revision revision-synth
LP_BUILT = lp-route lp-gds lp-routed-def lp-picture lp-synth
DEEP_BUILT = deep-built

.PHONY: signoff-frozen signoff-150 signoff-revision signoff-lp
signoff: route gds routed-def picture eco $(GRADE_BUILT) $(REVISION_BUILT) $(LP_BUILT) $(DEEP_BUILT)
	python3 signoff/power_sources.py $(ROOT_DIR)/build/scawtite_trg/scawtite_trg.routed.def signoff/power_sources.toml
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: $(SIGNOFF_LEVELS) side by side, then $(LP_LEVEL), then $(DEEP_LEVEL), logs in $(SIGNOFF_LOGS)"
	@verdict=0; pids=""; \
	for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || verdict=1; done; \
	for level in $(LP_LEVEL) $(DEEP_LEVEL); do \
	    signoff run signoff/$$level.toml -j $$(($(SIGNOFF_JOBS) * 2)) > $(SIGNOFF_LOGS)/$$level.log 2>&1 || verdict=1; \
	done; \
	cat $(foreach level,$(SIGNOFF_LEVELS) $(LP_LEVEL) $(DEEP_LEVEL),$(SIGNOFF_LOGS)/$(level).log); \
	$(FROZEN_CHECKS) || verdict=1; \
	$(MAKE) --no-print-directory eco-checks equiv-eco || verdict=1; \
	$(MAKE) --no-print-directory grade-checks equiv-150 || verdict=1; \
	$(MAKE) --no-print-directory revision-checks equiv-revision revision-unit revision-record mask-changes || verdict=1; \
	$(MAKE) --no-print-directory lp-checks lp-record || verdict=1; \
	$(MAKE) --no-print-directory deep-checks || verdict=1; \
	grep -h '^SIGNOFF' $(foreach level,$(SIGNOFF_LEVELS) $(LP_LEVEL) $(DEEP_LEVEL),$(SIGNOFF_LOGS)/$(level).log); \
	exit $$verdict

# Whole sign-off of the 150 MHz grade alone
# The frozen level's routed layout must be built, since the grade is held to it.
signoff-150: routed-def $(GRADE_BUILT)
	@verdict=0; signoff run signoff/scawtite_trg_150.toml -j $(SIGNOFF_JOBS) || verdict=$$?; \
	$(MAKE) --no-print-directory grade-checks equiv-150 || verdict=1; \
	exit $$verdict

# Whole sign-off of the revision alone
signoff-revision: $(GRADE_BUILT) $(REVISION_BUILT)
	@verdict=0; signoff run signoff/scawtite_trg_150_eco.toml -j $(SIGNOFF_JOBS) || verdict=$$?; \
	$(MAKE) --no-print-directory revision-checks equiv-revision revision-unit revision-record mask-changes || verdict=1; \
	exit $$verdict

# Whole sign-off of the low-power respin alone
signoff-lp: $(GRADE_BUILT) $(LP_BUILT)
	@verdict=0; signoff run signoff/$(LP_LEVEL).toml -j $$(($(SIGNOFF_JOBS) * 2)) || verdict=$$?; \
	$(MAKE) --no-print-directory lp-checks lp-record || verdict=1; \
	exit $$verdict

# Whole sign-off of the frozen level alone
signoff-frozen: route gds routed-def picture
	python3 signoff/power_sources.py $(ROOT_DIR)/build/scawtite_trg/scawtite_trg.routed.def signoff/power_sources.toml
	@verdict=0; signoff run signoff/scawtite_trg.toml -j $(SIGNOFF_JOBS) || verdict=$$?; \
	$(FROZEN_CHECKS) || verdict=1; \
	exit $$verdict
