# Scawtite-TRG deep-history derivative, flat block
# The low-power respin's function with 1,024-word history banks, so that the
# 150 MHz sample clock works with a 100 MHz readout clock, in an outline of its
# own on the updated kit. The chip keeps the grade's bump plan, so the ports
# and their order are the grade's.
include = ["signoff/scawtite_trg_deep.limits.toml", "signoff/power_sources_deep.toml"]
design = "designs/scawtite_trg_deep.json"

[files]
synth = "build/scawtite_trg_deep/synth/scawtite_trg.v"
def = "build/scawtite_trg_deep/scawtite_trg.routed.def"
gds = "build/scawtite_trg_deep/orfs/results/ihp-sg13g2/scawtite_trg/base/6_final.gds"

# Every corner extracts with the kit update's rules, Metal1 to Metal5
# capacitance times 1.1, which the flow writes. Own rules are taken as given,
# so the slow and fast files also carry the 1.12 and 0.88 by which the kit's
# rules are timed at those corners.
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/scawtite_trg_deep/kit_update/rcx_patterns_slow.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/scawtite_trg_deep/kit_update/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/scawtite_trg_deep/kit_update/rcx_patterns_fast.rules"

# The derivative has its own outline and pin places, but the chip keeps the
# grade's bump plan: its ports and their order by edge are the grade's.
# The check reads the grade's routed DEF with the views of the macros named
# below, so the grade's 512-word bank is named among them.
[frozen]
start = "build/scawtite_trg_150/scawtite_trg.routed.def"
keep = ["ports", "pin_order"]
reason = "the deep-history derivative takes the 150 MHz grade's ports and pin order, so that the chip keeps its bump plan and the order of its wires"

# The functional constraints take the grade's sample and lite periods, the
# 100 MHz readout clock and 3% setup uncertainty on each
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SAMPLE_PERIOD_NS = "6.666", SAMPLE_SETUP_UNCERTAINTY_NS = "0.2", LITE_PERIOD_NS = "13.332", LITE_SETUP_UNCERTAINTY_NS = "0.4", READOUT_PERIOD_NS = "10.0", READOUT_SETUP_UNCERTAINTY_NS = "0.3" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The 150 MHz grade's history bank. The derivative does not place it; it is
# named so that the frozen check can read its start, the grade's routed DEF,
# whose components name it. Sign-off notes it as not placed and compares no
# views of it.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan chains are stitched by the flow after the first global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis"

# Every run of the derivative's bench carries its readout period
[power]
workload = "test=workload,readout_period_ns=10.0"

# Block share of the chip's 3% drop budget, the rest is left to the chip
[[goal]]
figure = "ir_drop_pct"
max = 2

# Port environment, from the specification's table of neighbours
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "smp_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "trig_*"
load_ff = 60

[[timing.port]]
name = "m_axis_*"
driver = "sg13g2_buf_4"
load_ff = 100

[[timing.port]]
name = "s_axil_*"
driver = "sg13g2_buf_4"
load_ff = 200

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 200

# Shift mode keeps the functional budgets, and the tester's scan data has a
# quarter of the shift period on each side
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain passes from one clock tree to another only through a lockup latch"

# Byte address bits of AXI4-Lite
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words and the interface specification ignores the two low address bits"

# Crossings between the sample, lite and readout domains
[[crossing]]
scheme = "synchroniser"
from = ["sample_input.position_gray", "window_fifo.read_pointer", "window_fifo.write_pointer", "window_manager.replaced_gray", "window_manager.stale_gray"]
reason = "Gray counts into sync_2ff: the history write position, both FIFO pointers and the readout drop counts"

[[crossing]]
scheme = "synchroniser"
from = ["readout_reset_sync.second_stage_n", "sample_reset_sync.second_stage_n"]
reason = "a domain's synchronized reset, passed as a level through sync_2ff to the domains that ignore its pointer and counts while it is in reset"

[[crossing]]
scheme = "qualified"
from = ["window_fifo.storage"]
to = ["window_manager.waiting"]
reason = "FIFO words are held until the synchronized write pointer announces them"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n", "rst_lite_n", "rst_readout_n"]
modes = ["func"]
reason = "each reset port enters only the reset_sync of its own domain"

# The extra rules take over an hour on a die of this size and are left out
# at a release of over 10,000 cells, as here
[decks]
extra_rules = false
