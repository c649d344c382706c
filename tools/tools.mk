# Tool commands

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_RUN = $(SYNTH_EXE) $(ROOT_DIR)/tools/synth.tcl

# Place and route
# The flow calls OpenROAD by this name; the router takes its commands and Tcl.
PNR_EXE ?= /usr/local/bin/laypnr
export OPENROAD_EXE = $(PNR_EXE)
PNR_RUN = $(PNR_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Versions
TOOL_VERSIONS = $(SYNTH_EXE) --version; $(PNR_EXE) -version

# Installed tools
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) eqcheck; do \
	    command -v $$tool >/dev/null 2>&1 || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: synthesis, place and route, and equivalence tools found"
