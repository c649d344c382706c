# Scawtite-TRG flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR ?= $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(ROOT_DIR)/build/scawtite_trg
include $(ROOT_DIR)/tools/tools.mk

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = scawtite_trg
export DESIGN_NICKNAME = scawtite_trg
export SDC_FILE = $(ROOT_DIR)/constraints/func.sdc
export FUNC_SDC = $(SDC_FILE)

# Grade
# The 150 MHz grade scales every functional clock of the 115 MHz grade by
# 150/115, with 3% of each period as setup uncertainty, and is built on the kit
# after its update from synthesis on. constraints/func.sdc reads the periods
# from the environment and defaults to the 115 MHz grade's.
GRADE ?= 115
ifeq ($(GRADE),150)
export KIT_UPDATE = 1
export SAMPLE_PERIOD_NS = 6.666
export SAMPLE_SETUP_UNCERTAINTY_NS = 0.2
export LITE_PERIOD_NS = 13.332
export LITE_SETUP_UNCERTAINTY_NS = 0.4
export READOUT_PERIOD_NS = 7.667
export READOUT_SETUP_UNCERTAINTY_NS = 0.23
endif
GRADE_SETTINGS = GRADE=$(GRADE) $(foreach name,SAMPLE_PERIOD_NS SAMPLE_SETUP_UNCERTAINTY_NS LITE_PERIOD_NS \
    LITE_SETUP_UNCERTAINTY_NS READOUT_PERIOD_NS READOUT_SETUP_UNCERTAINTY_NS,$(name)=$($(name)))

# Low-power respin
# LOW_POWER=1 builds the 150 MHz grade's low-power respin. LP_LEVERS names the
# levers it takes, so that each step of the respin builds from the same
# floorplan, macro places and seed with one lever more.
LOW_POWER ?= 0
LP_LEVERS ?= gating tree drive
lp_lever = $(if $(filter 1,$(LOW_POWER)),$(filter $(1),$(LP_LEVERS)))

# Run
FLOW_THREADS ?= 8
export NUM_CORES = $(FLOW_THREADS)
export OR_SEED = 1

# Libraries
# Both SRAMs come from the kit, with views at every corner that sign-off runs.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The netlist comes from the synthesis step of flow/flow.mk. For the 150 MHz
# grade synthesis derates cells and wires by 10% where the constraints say 5%,
# and builds at high effort: at the constraints' own derate it left a 22-deep
# XOR chain in the write position's Gray decode and a ripple carry in the
# window distance, which its estimate read as met and the routed layout missed.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/scawtite_trg.v
SYNTH_LATE_DERATE = $(if $(filter 150,$(GRADE)),1.10)
SYNTH_EFFORT = $(if $(filter 150,$(GRADE)),high)
# The respin turns the enables of registers into clock gates, four bits to a
# gate, so that a gate drives its registers without a buffer behind it.
# Registers that load on nearly every cycle, and those on late enables, keep
# their multiplexers.
SYNTH_CLOCK_GATE_CELL = $(if $(call lp_lever,gating),sg13g2_slgcp_1)
SYNTH_CLOCK_GATE_MIN_BITS = 4
SYNTH_CLOCK_GATE_MAX_BITS = 4
SYNTH_CLOCK_GATE_EXCEPT = window_manager.current* window_manager.skid_*

# Floorplan
# The outline was sized by flow/scripts/outline.tcl from the synthesis at RTL
# freeze: 769,819 um2 of cells with every flop at its scan twin's area and
# 1,298,382 um2 of macros fill 52.00% of the core. It is fixed from then on.
export DIE_AREA = 0 0 2857.680 1428.840
export CORE_AREA = 14.520 11.340 2843.160 1417.500
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/pins.tcl
export PIN_ORDER_FILE = $(BUILD_DIR)/pin_order.txt
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_DIR)/scripts/rows.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# The 150 MHz grade takes the 115 MHz grade's outline as it is, so the
# floorplan check only bounds its starting utilization, at 54%: two points over
# the 115 MHz grade's 52% still leave 16 points under the 70% density limit.
export FLOORPLAN_UTILIZATION_MAX = $(if $(filter 150,$(GRADE)),54)

# Placement
# Each pin channel keeps its banks' registers and the first read select
# (groups.tcl). The placement density of 0.45 leaves room in the densest bins
# for the clock trees, repair and hold cells that come later, so that no 50 um
# bin ends above 70%.
export PLACE_DENSITY = 0.45
# Nets with more than 64 loads get buffer trees (fanout_trees.tcl) before the
# placement's own repair, which else chains its buffers along the net.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_start.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_done.tcl
# The 150 MHz grade also collects a net's loads through the inverter trees of
# synthesis (inverter_trees.tcl), so that the register files' enables get trees,
# and builds trees from 32 loads, so that the in-phase part of such a net gets
# one too.
export TREE_MIN_LOADS = $(if $(filter 150,$(GRADE)),32,64)
export TREE_THROUGH_INVERTERS = $(if $(filter 150,$(GRADE)),1,0)
# The 150 MHz grade keeps the tree nets from repair to the end, so the trees
# stay trees (fanout_trees.tcl)
export TREE_KEEP_NETS = $(if $(filter 150,$(GRADE)),1,0)
# The respin's trees from logic cells start at a buffer beside the driver
# (fanout_trees.tcl), since the ring's row selects drive their gates across
# the event line
export TREE_ROOT_BUFFER = $(if $(filter 1,$(LOW_POWER)),1,0)
# The 150 MHz grade gets spare cells for a later metal-only ECO (spares.tcl)
export SPARE_CELLS = $(if $(filter 150,$(GRADE)),1,0)
# Inferred clock gates leave synthesis with their scan enable on a tie cell.
# The respin moves each onto scan_en before the fanout trees are built
# (gate_scan_enable.tcl), so that every gate is open in shift mode.
export GATE_SCAN_ENABLE = $(if $(call lp_lever,gating),1,0)
export SCAN_CHAINS = 8
export SCAN_CHAIN_REPORT = $(BUILD_DIR)/scan_chains.txt

# The respin spreads the thread bank's clock gates (detail_place_start.tcl)
ifeq ($(LOW_POWER),1)
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/detail_place_start.tcl
export GATE_PADDING = 12
endif

# Clock trees
# The library's fanout limit of 8 binds the tree too, so no leaf drives more than
# eight sinks. The hooks hang each SRAM clock pin on the leaf of its registers and
# repair timing against the port budgets of the built tree.
# CTS_BUF_DISTANCE is left unset: the tree builder spaces its own buffers, and a
# distance of 160 um chained them to a depth of 30 and a latency of 2.8 ns, against
# 8 and 1.5 ns without it.
export CTS_CLUSTER_SIZE = 8
# Sign-off allows 150 ps at clock pins at the typical corner. The cells' slews
# are 1.54 times slower at the slow corner, where the tree is built, so the tree
# aims at 0.2 ns there and keeps 13% for the routes. The grade's tree reached
# 101 ps at typical on that aim, so the low-power respin aims at 0.26 ns, for
# about 130 ps, with fewer and smaller buffers.
export CLOCK_SLEW_SLOW = $(if $(call lp_lever,tree),0.26,0.2)
# The respin's tree keeps the grade's mean clock arrival at each register, which
# the chip balances its neighbours to. Its gates add a gate delay behind the
# leaves for a third of the registers, and with the grade's buffers its sample
# tree came out up to 0.1 ns late, which no padding mends. Inverters of
# sg13g2_inv_8 and _16 beside the buffers in the tree, and leaves of
# sg13g2_buf_2 or _4, build it about 0.15 ns earlier than buffers of _8 and _16
# alone, with less clock power. Each root is then padded towards the grade's
# mean arrival (cts_repair.tcl): CLOCK_ARRIVAL_TARGETS gives for each clock the
# tree's own estimate at the slow corner to aim at.
export CTS_ARGS = $(if $(call lp_lever,tree),-sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -root_buf sg13g2_buf_16 -tree_buf {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16} \
    -sink_clustering_buffer {sg13g2_buf_2 sg13g2_buf_4})
export CLOCK_ARRIVAL_TARGETS = $(if $(call lp_lever,tree),clk_sample 1.53 clk_lite 1.55 clk_readout 1.76)
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_sram.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
# Hold into the SRAMs needs a margin of 0.1 ns before routing. After detailed
# routing timing is repaired once more on extracted parasitics. Slew and
# capacitance keep 10% of their limits for the kit update's ECO.
export HOLD_SLACK_MARGIN = 0.1
# On the updated kit the SRAMs' data and mask hold is met by chains of plain
# buffers. The 150 MHz grade keeps four sites free beside each hold buffer as it
# is legalized, so that they spread out of the state table's pin strip, which
# they had filled to 70.5% (cts_repair.tcl). The low-power respin, whose gated
# registers add hold buffers there, keeps six (77.6% with four).
export HOLD_CELL_PADDING = $(if $(filter 150,$(GRADE)),$(if $(filter 1,$(LOW_POWER)),6,4))
export ROUTED_HOLD_MARGIN = 0.05
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
# The routed repair runs repair_design only where a limit is broken, so the
# 10% kept for the ECO is set there as the target itself: 1.35 ns for the
# constraints' 1.5 ns.
export ROUTED_SLEW_TARGET = 1.35
MAX_RC_SCALE = 1.12
MIN_RC_SCALE = 0.88
export POST_DETAIL_ROUTE_TCL = $(ROOT_DIR)/tools/route_repair.tcl
# The low-power respin gives setup slack back on the extracted routes: cells
# that repair upsized, flip-flops among them, go back down where a path keeps
# over 1% of its period.
export ROUTED_RECOVER = $(if $(call lp_lever,drive),1,0)
# The 150 MHz grade repairs shift-mode hold on the routed layout too, since
# its crossings between the trees are timed for hold only in that mode. In the
# low-power respin a scan input can feed a register behind a clock gate, which
# sign-off read 66 ps worse than this repair's estimate, so it keeps 0.1 ns.
SHIFT_SDC = $(ROOT_DIR)/constraints/shift.sdc
SHIFT_HOLD_REPAIR = $(if $(filter 150,$(GRADE)),1,0)
SHIFT_HOLD_MARGIN = $(if $(call lp_lever,tree),0.1,0.03)

# Routing
# Timing is repaired on the global routes, which read setup within 0.06 ns of
# the routed layout since the passage beside the state table was widened.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SKIP_INCREMENTAL_REPAIR = 0
export DETAILED_ROUTE_ARGS = -bottom_routing_layer Metal1 -top_routing_layer Metal5 -or_seed $(OR_SEED) -verbose 1

# Fill
# Decap cells break the kit's Metal1 spacing rule, so the rows take fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Kit update
# KIT_UPDATE=1 applies the kit's late update: the don't-use list below and
# Metal1 to Metal5 capacitance times 1.1 in estimation and extraction.
export KIT_UPDATE ?= 0
export KIT_UPDATE_CAP_SCALE = 1.1
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/setrc.tcl
ifeq ($(KIT_UPDATE),1)
export DONT_USE_CELLS += $(shell grep -v '^\#' $(FLOW_DIR)/kit_update/dont_use.txt)
export RCX_RULES = $(BUILD_DIR)/kit_update/rcx_patterns.rules
endif
