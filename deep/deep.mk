# Deep-history derivative
# The low-power respin's function with 1,024-word history banks. Its sources
# are the respin's patched copies with the derivative's own patches on top,
# and it is built by the grade's flow with LOW_POWER=1 and its own floorplan
# settings, in a folder of its own.

DEEP_LEVEL = scawtite_trg_deep
DEEP_DIR = $(ROOT_DIR)/build/$(DEEP_LEVEL)
DEEP_SRC = $(DEEP_DIR)/src
DEEP_STAMPS = $(DEEP_DIR)/stamps
DEEP_PATCHES = $(sort $(wildcard $(ROOT_DIR)/deep/*.patch))
DEEP_RTL = $(addprefix $(DEEP_SRC)/,$(shell sed -e 's@//.*@@' -e '/^[+-]/d' $(ROOT_DIR)/rtl/files.f))
DEEP_FLOW = $(MAKE) --no-print-directory GRADE=150 LOW_POWER=1 FLOW_CONFIG=$(ROOT_DIR)/flow/deep/config.mk

.PHONY: deep-src

# Patched copies
# The respin's copies, then each patch of the derivative in name order.
deep-src: $(DEEP_STAMPS)/src.done

$(DEEP_STAMPS)/src.sha: FORCE $(LP_STAMPS)/src.done
	$(call stamp_inputs,$(LP_STAMPS)/src.sha $(DEEP_PATCHES),)

$(DEEP_STAMPS)/src.done: $(DEEP_STAMPS)/src.sha
	@rm -rf $(DEEP_SRC) && mkdir -p $(DEEP_SRC)
	@cp -r $(LP_SRC)/. $(DEEP_SRC)
	@for patch in $(DEEP_PATCHES); do \
	    echo "deep: applying $$(basename $$patch)"; \
	    patch --quiet --forward --batch -p1 -d $(DEEP_SRC) < $$patch || exit 1; \
	done
	@if find $(DEEP_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	    echo "deep: a patch left rejected or fuzzed hunks"; exit 1; fi
	@touch $@

# Flow targets of the derivative
# Any flow target with deep- in front builds the derivative, as make deep-route.
deep-%: $(DEEP_STAMPS)/src.done
	@$(DEEP_FLOW) BUILD_DIR=$(DEEP_DIR) RTL_FILES="$(DEEP_RTL)" $*

include $(ROOT_DIR)/deep/floorplan.mk
include $(ROOT_DIR)/deep/bench.mk
include $(ROOT_DIR)/deep/checks.mk

# The grade's routed DEF, the start of sign-off's frozen check, which holds
# the derivative to the grade's ports and pin order (built by the grade's own
# flow, a no-op when it stands)
.PHONY: deep-grade-routed
deep-grade-routed:
	@$(MAKE) --no-print-directory GRADE=150 route routed-def

DEEP_ROUTED_DEF = $(DEEP_DIR)/scawtite_trg.routed.def

# Power sources of the derivative
# The crossings of the chip's TopMetal2 straps with the derivative's own
# TopMetal1 straps, from its routed DEF. The file is generated and committed,
# since sign-off's configuration includes it.
.PHONY: deep-power-sources deep-built deep-signoff
deep-power-sources: deep-routed-def
	python3 signoff/power_sources.py $(patsubst $(ROOT_DIR)/%,%,$(DEEP_ROUTED_DEF)) signoff/power_sources_deep.toml

# Everything the derivative's sign-off reads
deep-built: deep-route deep-gds deep-routed-def deep-picture deep-synth deep-kit-update-rules deep-grade-routed

# Whole sign-off of the derivative and its own checks
# The grade's routed layout is the start of the frozen ports and pin order.
deep-signoff: deep-built
	@mkdir -p $(SIGNOFF_LOGS)
	@verdict=0; signoff run signoff/$(DEEP_LEVEL).toml -j $(SIGNOFF_JOBS) || verdict=$$?; \
	$(MAKE) --no-print-directory deep-checks || verdict=1; \
	exit $$verdict
