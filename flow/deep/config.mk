# Scawtite-TRG deep-history derivative, flow settings
# The low-power respin's settings with 1,024-word history banks, a 100 MHz
# readout clock and an outline and floorplan of its own. Settings not named
# here are those of flow/config.mk.

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
DEEP_FLOW_DIR := $(FLOW_DIR)/deep

# Clocks
# The sample and lite clocks are the 150 MHz grade's. The readout clock runs
# at 100 MHz with 3% of its period as setup uncertainty.
export READOUT_PERIOD_NS = 10.0
export READOUT_SETUP_UNCERTAINTY_NS = 0.3

# Libraries
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist

# Floorplan
# The outline was sized by flow/scripts/outline.tcl from the derivative's
# first synthesis: 802,291 um2 of cells with every flop at its scan twin's
# area and 2,206,519 um2 of macros fill 52.00% of the core.
export DIE_AREA = 0 0 3439.800 1719.900
export CORE_AREA = 15.180 11.340 3424.620 1708.560
export IO_CONSTRAINTS = $(DEEP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DEEP_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(DEEP_FLOW_DIR)/rows.tcl
export PDN_TCL = $(DEEP_FLOW_DIR)/pdn.tcl
FLOORPLAN_OWN_SCRIPTS = $(addprefix $(DEEP_FLOW_DIR)/,plan.tcl pins.tcl macros.tcl rows.tcl pdn.tcl)
export FLOORPLAN_UTILIZATION_MAX =

# Placement
export PRE_GLOBAL_PLACE_TCL = $(DEEP_FLOW_DIR)/global_place_start.tcl
PLACE_OWN_SCRIPTS = $(addprefix $(DEEP_FLOW_DIR)/,global_place_start.tcl groups.tcl respread.tcl)
# The cells spread again, timing driven, in looser regions that keep to the
# plan's bands (respread.tcl), before the regions are released
# (global_place_done.tcl). Each cell keeps a site free on either side in
# global placement, for the cells that repair adds later.
export GPL_RESPREAD = 1
export RESPREAD_TCL = $(DEEP_FLOW_DIR)/respread.tcl
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
# Tree nets longer than 1 mm stay free for repair's repeaters
# (global_place_done.tcl), since the upper levels of a tree span up to 2.9 mm
# of the derivative's die
export TREE_KEEP_SPAN = 1000
# Setup is repaired after detailed placement (place_repair.tcl), so that the
# placement is judged with its long wires buffered, as after the clock tree
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl

# Clock trees
# The derivative takes its own place on a chip, so its trees are not padded
# to another level's mean arrival, and its port budgets count from its own.
export CLOCK_ARRIVAL_TARGETS =
# Every clock gate is spread as it is legalized, not only the thread bank's
# (detail_place_start.tcl)
export GATE_PADDING_ALL = 1
# Clock buffers keep four sites free on either side as they are legalized
# (cts_repair.tcl), so that the gated clocks' root buffers spread
export CLOCK_CELL_PADDING = 4

# Kit update
