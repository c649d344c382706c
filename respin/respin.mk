# Low-power respin of the 150 MHz grade
# The respin has the revision's function: its sources are the revision's
# patched copies, with the respin's own RTL patches on top. It is built by the
# grade's flow with LOW_POWER=1, in a folder of its own.

LP_LEVEL = scawtite_trg_150_lp
LP_DIR = $(ROOT_DIR)/build/$(LP_LEVEL)
LP_SRC = $(LP_DIR)/src
LP_STAMPS = $(LP_DIR)/stamps
LP_PATCHES = $(sort $(wildcard $(ROOT_DIR)/respin/rtl_*.patch))
LP_RTL = $(addprefix $(LP_SRC)/,$(shell sed -e 's@//.*@@' -e '/^[+-]/d' $(ROOT_DIR)/rtl/files.f))
LP_FLOW = $(MAKE) --no-print-directory GRADE=150 LOW_POWER=1

.PHONY: lp-src lp-steps-src

# Patched copies
# The revision's copies, then each patch of the respin in the order given.
# $(1) is the folder of the copies, $(2) the stamp folder, $(3) the patches.
define lp_copies
$(2)/src.sha: FORCE $(REVISION_STAMPS)/src.done
	$$(call stamp_inputs,$(REVISION_STAMPS)/src.sha $(3),)

$(2)/src.done: $(2)/src.sha
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r $(REVISION_SRC)/. $(1)
	@for patch in $(3); do \
	    echo "respin: applying $$$$(basename $$$$patch) in $(1)"; \
	    patch --quiet --forward --batch -p1 -d $(1) < $$$$patch || exit 1; \
	done
	@if find $(1) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	    echo "respin: a patch left rejected or fuzzed hunks"; exit 1; fi
	@touch $$@
endef

# The level: every patch, the clock gates and the event line as a ring
lp-src: $(LP_STAMPS)/src.done
$(eval $(call lp_copies,$(LP_SRC),$(LP_STAMPS),$(LP_PATCHES)))

# The first attempt's steps: the clock gates' patch alone
LP_STEPS_DIR = $(ROOT_DIR)/build/$(LP_LEVEL)_steps
LP_STEPS_SRC = $(LP_STEPS_DIR)/src
LP_STEPS_STAMPS = $(LP_STEPS_DIR)/stamps
LP_STEPS_PATCHES = $(ROOT_DIR)/respin/rtl_gating.patch
LP_STEPS_RTL = $(addprefix $(LP_STEPS_SRC)/,$(shell sed -e 's@//.*@@' -e '/^[+-]/d' $(ROOT_DIR)/rtl/files.f))
lp-steps-src: $(LP_STEPS_STAMPS)/src.done
$(eval $(call lp_copies,$(LP_STEPS_SRC),$(LP_STEPS_STAMPS),$(LP_STEPS_PATCHES)))

# Flow targets of the respin
# Any flow target with lp- in front builds the respin, as make lp-route.
lp-%: $(LP_STAMPS)/src.done
	@$(LP_FLOW) BUILD_DIR=$(LP_DIR) RTL_FILES="$(LP_RTL)" $*

# Steps of the first attempt
# Each step takes one lever more, from the same floorplan, macro places and
# seed: step 1 the clock gates alone, step 2 the gates and the clock tree,
# step 3 drive recovery as well. The level adds the event line as a ring to
# step 3.
LP_STEP1_DIR = $(ROOT_DIR)/build/$(LP_LEVEL)_step1
LP_STEP2_DIR = $(ROOT_DIR)/build/$(LP_LEVEL)_step2
LP_STEP3_DIR = $(ROOT_DIR)/build/$(LP_LEVEL)_step3

lp-step1-%: $(LP_STEPS_STAMPS)/src.done
	@$(LP_FLOW) BUILD_DIR=$(LP_STEP1_DIR) RTL_FILES="$(LP_STEPS_RTL)" LP_LEVERS=gating $*

lp-step2-%: $(LP_STEPS_STAMPS)/src.done
	@$(LP_FLOW) BUILD_DIR=$(LP_STEP2_DIR) RTL_FILES="$(LP_STEPS_RTL)" LP_LEVERS="gating tree" $*

lp-step3-%: $(LP_STEPS_STAMPS)/src.done
	@$(LP_FLOW) BUILD_DIR=$(LP_STEP3_DIR) RTL_FILES="$(LP_STEPS_RTL)" LP_LEVERS="gating tree drive" $*

# Equivalence with the revision's RTL
# As a record, sign-off's equiv and rtl compare the respin with the revision's
# RTL and synthesis, which have no clock gates of the respin. Clock gates are
# proved as enables, so a gate whose enable missed a load or a reset shows
# here, where the proof against the respin's own RTL cannot see it. Only the
# ring's registers, which hold the words in another order, and those behind
# them may differ.
LP_RECORD = $(ROOT_DIR)/build/signoff/$(LP_LEVEL)_revision
.PHONY: lp-record lp-record-bad

lp-record: revision-synth
	@echo "respin: equiv and rtl against the revision's RTL, in $(LP_RECORD)"
	@cd $(ROOT_DIR) && signoff run signoff/$(LP_LEVEL).toml --only equiv,rtl -D rtl=$(REVISION_LEVEL) \
	    --out $(LP_RECORD) -j 2 > $(LP_DIR)/record.log 2>&1 || true
	@grep -E '^(PASS|FAIL|SIGNOFF)' $(LP_DIR)/record.log
	@python3 $(ROOT_DIR)/checks/revision_points.py --ring $(LP_RECORD)/equiv/points.txt \
	    --undecided $(LP_RECORD)/rtl/points.txt

lp-record-bad:
	@test -f $(LP_RECORD)/equiv/points.txt || { echo "respin: run make lp-record first"; exit 1; }
	@{ cat $(LP_RECORD)/equiv/points.txt; echo "differs registers status.trigger_count[3]"; } \
	    > $(LP_DIR)/points_extra.txt
	@if python3 $(ROOT_DIR)/checks/revision_points.py --ring $(LP_DIR)/points_extra.txt; then \
	    echo "respin: the point list passed with a trigger count bit among the differences"; exit 1; \
	else echo "respin: the point list failed on a trigger count bit among the differences, as it must"; fi

# Clock tree trials
# make lp-cts-trial CTS_TRIAL_NAME=N CTS_TRIAL_ARGS="..." builds the trees on
# the respin's placed layout with other settings and writes what they give to
# build/scawtite_trg_150_lp/cts_trials/N.log (flow/scripts/cts_trial.tcl).
# Without CTS_TRIAL_ARGS the respin's own settings are tried.
CTS_TRIAL_NAME ?= respin
CTS_TRIAL_ARGS ?= $(CTS_ARGS)
CTS_TRIAL_DIR = $(BUILD_DIR)/cts_trials
.PHONY: cts-trial
cts-trial: $(STAMPS)/place.done
	@mkdir -p $(CTS_TRIAL_DIR)
	@env $$(python3 $(ROOT_DIR)/flow/handoff/grade_sdc.py --settings-of $(ROOT_DIR)/signoff/$(LP_LEVEL).toml --mode func) \
	    TRIAL_DB=$(BUILD_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/3_place.odb \
	    TRIAL_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" TRIAL_LIBS="$(SLOW_LIB_FILES)" \
	    CTS_TRIAL_ARGS="$(CTS_TRIAL_ARGS)" FUNC_SDC=$(ROOT_DIR)/constraints/func.sdc FLOW_DIR=$(FLOW_DIR) \
	    PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	    $(PNR_RUN) $(FLOW_DIR)/scripts/cts_trial.tcl > $(CTS_TRIAL_DIR)/$(CTS_TRIAL_NAME).log 2>&1 \
	    || { tail -5 $(CTS_TRIAL_DIR)/$(CTS_TRIAL_NAME).log; exit 1; }
	@grep '^trial:' $(CTS_TRIAL_DIR)/$(CTS_TRIAL_NAME).log

# Unit simulation of the trigger outputs
# The timestamp's bits above 27 first change after 2^26 sample words, so the
# block's bench never sees the clock gates of their slices at work. This bench
# drives the thread step's cycle count past every power of two
# (respin/unit/trigger_stamp_tb.sv). lp-unit runs it on the respin's thread
# step and passes on its PASS line; lp-unit-mutant runs it on a copy whose
# gate of timestamp bits 28 to 31 opens on the inverse of fire (the mutant of
# sign-off's draw that the bench lets through), and must fail on a timestamp.
LP_UNIT_TOP = trigger_stamp_tb
LP_UNIT_DIR = $(LP_DIR)/unit
LP_UNIT_BENCH = $(ROOT_DIR)/respin/unit/trigger_stamp_tb.sv

# Build the unit bench on one thread step and run it
# $(1) is the thread step's source, $(2) the run's folder.
define lp_unit_run
	@echo "unit: building $(LP_UNIT_TOP) on $(1)"
	@verilator --binary --timing --timescale 1ns/1ps -j 4 \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	    --Mdir $(2)/obj --top-module $(LP_UNIT_TOP) -o unit \
	    $(LP_SRC)/rtl/scawtite_pkg.sv $(LP_SRC)/rtl/clock_gate.sv $(1) $(ROOT_DIR)/tb/cells/sg13g2_slgcp_1.v \
	    $(LP_UNIT_BENCH) > $(2)/build.log 2>&1 || \
	    { tail -20 $(2)/build.log; echo "unit: the build failed, see $(2)/build.log"; exit 1; }
	@echo "unit: running, log in $(2)/run.log"
	@$(2)/obj/unit > $(2)/run.log 2>&1; echo $$? > $(2)/status
	@grep -E '^(ERROR|UNIT)' $(2)/run.log | head -12
endef

.PHONY: lp-unit lp-unit-mutant
lp-unit: $(LP_STAMPS)/src.done
	@rm -rf $(LP_UNIT_DIR)/respin && mkdir -p $(LP_UNIT_DIR)/respin
	$(call lp_unit_run,$(LP_SRC)/rtl/thread_step.sv,$(LP_UNIT_DIR)/respin)
	@log=$(LP_UNIT_DIR)/respin/run.log; \
	if [ "$$(cat $(LP_UNIT_DIR)/respin/status)" = 0 ] && grep -qx 'UNIT PASS' $$log && ! grep -q '^ERROR' $$log; then \
	    echo "unit: the respin's trigger outputs load and hold as the interface specification says"; \
	else echo "unit: FAIL on the respin's thread step"; exit 1; fi

lp-unit-mutant: $(LP_STAMPS)/src.done
	@rm -rf $(LP_UNIT_DIR)/mutant && mkdir -p $(LP_UNIT_DIR)/mutant
	@sed '0,/\.enable(reset || fire)/s//.enable(reset || (low == 28 ? !fire : fire))/' \
	    $(LP_SRC)/rtl/thread_step.sv > $(LP_UNIT_DIR)/mutant/thread_step.sv
	@if cmp -s $(LP_SRC)/rtl/thread_step.sv $(LP_UNIT_DIR)/mutant/thread_step.sv; then \
	    echo "unit: the mutant's change found no place in the thread step"; exit 1; fi
	$(call lp_unit_run,$(LP_UNIT_DIR)/mutant/thread_step.sv,$(LP_UNIT_DIR)/mutant)
	@log=$(LP_UNIT_DIR)/mutant/run.log; \
	if [ "$$(cat $(LP_UNIT_DIR)/mutant/status)" = 0 ] && grep -qx 'UNIT PASS' $$log; then \
	    echo "unit: the bench passed the mutant thread step"; exit 1; \
	elif ! grep -q '^UNIT FAIL' $$log; then \
	    echo "unit: the bench reached no verdict on the mutant thread step"; exit 1; \
	elif grep -m 1 '^ERROR' $$log | grep -q '^ERROR timestamp: .*differing bits 0x0000[0-9a-f]0000000'; then \
	    echo "unit: the bench failed on the mutant at timestamp bits 28 to 31, as it must"; \
	else echo "unit: the bench failed on the mutant, but first on another check"; exit 1; fi
