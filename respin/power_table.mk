# Power by unit and kind
# POWER_TABLE_RUNS lists one LABEL=INSTANCES_TSV=NETLIST for each layout, in
# the order of the table's columns. Each sign-off folder holds the netlist
# that its power run read, in layout/final.v.

POWER_TABLE_GRADE_DIR ?= $(ROOT_DIR)/build/signoff/power_150
POWER_TABLE_RUNS ?= grade=$(POWER_TABLE_GRADE_DIR)/power/instances.tsv=$(POWER_TABLE_GRADE_DIR)/layout/final.v
POWER_TABLE_OUT ?= $(ROOT_DIR)/build/power_table/power_table
POWER_TABLE_BAD_DIR ?= $(ROOT_DIR)/build/power_table/bad
POWER_TABLE_GROUPS ?= 20
POWER_TABLE_LIBERTY = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
POWER_TABLE = python3 $(ROOT_DIR)/respin/power_table.py $(foreach lib,$(POWER_TABLE_LIBERTY),--liberty $(lib))

.PHONY: power-table power-table-bad

power-table:
	@$(POWER_TABLE) $(foreach run,$(POWER_TABLE_RUNS),--run $(run)) --groups $(POWER_TABLE_GROUPS) \
	    --out $(POWER_TABLE_OUT)

# Bad inputs are made from the first run of POWER_TABLE_RUNS
power_table_first = $(subst =, ,$(firstword $(POWER_TABLE_RUNS)))
POWER_TABLE_BASE_TSV = $(word 2,$(power_table_first))
POWER_TABLE_BASE_NETLIST = $(word 3,$(power_table_first))

# Run the table on one bad input, where it must fail for the given reason
# $(1) is the case, $(2) the --run argument and $(3) the reason's text.
define power_table_bad_case
	@echo "power table: bad input $(1)"
	@if $(POWER_TABLE) --run $(2) --out $(POWER_TABLE_BAD_DIR)/$(1) > $(POWER_TABLE_BAD_DIR)/$(1).log 2>&1; then \
	    cat $(POWER_TABLE_BAD_DIR)/$(1).log; echo "power table: the table was made from bad input $(1)"; \
	    exit 1; fi
	@if grep -q '^power table: FAIL: .*$(3)' $(POWER_TABLE_BAD_DIR)/$(1).log; then \
	    grep '^power table: FAIL' $(POWER_TABLE_BAD_DIR)/$(1).log; \
	    echo "power table: failed on bad input $(1), as it must"; \
	else tail -20 $(POWER_TABLE_BAD_DIR)/$(1).log; echo "power table: no verdict on bad input $(1)"; exit 1; fi
endef

power_table_bad_run = bad=$(POWER_TABLE_BAD_DIR)/$(1).tsv=$(POWER_TABLE_BASE_NETLIST)
POWER_TABLE_BAD_INPUT = python3 $(ROOT_DIR)/tests/cases/power_report_bad.py

power-table-bad:
	@rm -rf $(POWER_TABLE_BAD_DIR) && mkdir -p $(POWER_TABLE_BAD_DIR)
	@$(POWER_TABLE_BAD_INPUT) absent $(POWER_TABLE_BASE_TSV) $(POWER_TABLE_BAD_DIR)/absent.tsv
	$(call power_table_bad_case,absent,$(call power_table_bad_run,absent),of the power report is not in the netlist)
	@$(POWER_TABLE_BAD_INPUT) unparsed $(POWER_TABLE_BASE_TSV) $(POWER_TABLE_BAD_DIR)/unparsed.tsv
	$(call power_table_bad_case,unparsed,$(call power_table_bad_run,unparsed),cannot parse the line)
	$(call power_table_bad_case,missing,$(call power_table_bad_run,missing),no power report at)
