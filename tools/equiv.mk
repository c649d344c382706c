# Equivalence with the RTL

EQUIV_EXE ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_REFERENCE = $(EQUIV_DIR)/reference/scawtite_trg.ref.v
EQUIV_SCAN_OUTPUTS = scan_out
PLACED_NETLIST = $(BUILD_DIR)/scawtite_trg.placed.v
TOOL_VERSIONS += ; $(EQUIV_EXE) --version

# Under free the netlist must agree whatever value an x of the reference (the
# default arm of a case) holds, so no x may reach a compared point. dont_care
# lets the netlist give any value there. Give it only where the reference's
# findings name an x that can be reached, such as a read past the end of an array.
EQUIV_GOLDEN_X ?= free

# Settings of every check
# Scan is held off, and the scan outputs, which the RTL ties low until the chains
# are stitched, are taken off both sides.
EQUIV_RUN = EQUIV_EXE=$(EQUIV_EXE) EQUIV_TOP=scawtite_trg EQUIV_REFERENCE=$(EQUIV_REFERENCE) \
    EQUIV_LIBS="$(realpath $(SLOW_LIB_FILES))" EQUIV_CLOCKS="clk_sample clk_lite clk_readout" \
    EQUIV_CONSTANTS="scan_en:0 scan_mode:0" EQUIV_REMOVED_PORTS="$(EQUIV_SCAN_OUTPUTS)" \
    EQUIV_GOLDEN_X=$(EQUIV_GOLDEN_X) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
    bash $(ROOT_DIR)/tools/equiv_check.sh

# THREADS of the reference, for its message
RTL_THREADS = $(shell sed -n 's/^ *parameter int THREADS *= *\([0-9][0-9]*\).*/\1/p' $(ROOT_DIR)/rtl/scawtite_trg.sv)

.PHONY: equiv equiv-synth equiv-bad equiv-eco placed-netlist

# Reference from the RTL
$(EQUIV_REFERENCE): $(RTL_FILES) $(RTL_FILELIST) $(ROOT_DIR)/tools/equiv.mk
	@mkdir -p $(@D)
	@echo "equiv: reference from the RTL, THREADS=$(RTL_THREADS)"
	@cd $(ROOT_DIR) && $(SYNTH_EXE) ref --top scawtite_trg $(addprefix --lib ,$(SLOW_LIB_FILES)) \
	    $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(EQUIV_THREADS) \
	    --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/reference.log 2>&1 \
	    || { tail -20 $(@D)/reference.log; rm -f $@; exit 1; }
	@test -s $@ && test -f $@.boxes || { echo "equiv: no reference written"; rm -f $@; exit 1; }
	@grep -v '^\(wire\|file\|module\|memory\) ' $(@D)/findings.txt | cut -d' ' -f1 | sort | uniq -c \
	    | awk '{ printf "%s%s %s", (NR > 1 ? ", " : "equiv: reference findings: "), $$2, $$1 } END { if (NR) print "" }'

# Placed netlist
# Written from the placed database, with scan flip-flops, chains, lockup latches
# and every buffer that placement added.
placed-netlist: $(PLACED_NETLIST)

$(PLACED_NETLIST): $(STAMPS)/place.done $(ROOT_DIR)/flow/scripts/write_netlist.tcl
	cd $(ROOT_DIR) && LAYOUT_DB=$(ORFS_RESULTS)/3_3_place_gp.odb LAYOUT_NETLIST=$@ \
	    $(PNR_RUN) $(ROOT_DIR)/flow/scripts/write_netlist.tcl > $(BUILD_DIR)/placed_netlist.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/placed_netlist.log; exit 1; }
	@echo "flow: wrote $@"

# Prove the placed netlist
equiv: $(PLACED_NETLIST) $(EQUIV_REFERENCE)
	@$(EQUIV_RUN) $(EQUIV_DIR)/placed $(PLACED_NETLIST)

# Prove the synthesized netlist
equiv-synth: $(SYNTH_DIR)/scawtite_trg.v $(EQUIV_REFERENCE)
	@$(EQUIV_RUN) $(EQUIV_DIR)/synth $(SYNTH_DIR)/scawtite_trg.v

# Prove the netlist of the kit update ECO
equiv-eco: $(ECO_NETLIST) $(EQUIV_REFERENCE)
	@$(EQUIV_RUN) $(ECO_DIR)/equiv $(ECO_NETLIST)

# Check a netlist with one gate's inputs swapped
# Only a verdict of not equivalent counts, so a check that cannot run fails here too.
equiv-bad: $(PLACED_NETLIST) $(EQUIV_REFERENCE)
	@mkdir -p $(EQUIV_DIR)
	@python3 $(ROOT_DIR)/tests/cases/equiv_swap.py $(PLACED_NETLIST) $(EQUIV_DIR)/swapped.v
	@status=0; $(EQUIV_RUN) $(EQUIV_DIR)/bad $(EQUIV_DIR)/swapped.v || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_DIR)/bad/out/eqcheck.txt; then \
	    echo "equiv: the check failed on the swapped gate, as it must"; \
	else echo "equiv: the check ended with exit $$status on the swapped gate, not 1"; exit 1; fi

# Prove any netlist: EQUIV_NETLIST, with results in EQUIV_DIR/EQUIV_NAME
.PHONY: equiv-netlist equiv-revision equiv-revision-released
equiv-netlist: $(EQUIV_REFERENCE)
	@test -f "$(EQUIV_NETLIST)" || { echo "equiv: no netlist '$(EQUIV_NETLIST)'"; exit 5; }
	@$(EQUIV_RUN) $(EQUIV_DIR)/$(EQUIV_NAME) $(EQUIV_NETLIST)

# Prove the revision's netlist against the patched RTL
equiv-revision: revision
	@$(MAKE) --no-print-directory BUILD_DIR=$(REVISION_DIR) RTL_FILES="$(REVISION_RTL)" \
	    EQUIV_NETLIST=$(REVISION_NETLIST) EQUIV_NAME=revised equiv-netlist
