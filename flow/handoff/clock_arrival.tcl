# Mean clock arrival of one corner
# Read like a timing model's session: the layout, this corner's libraries, the
# functional constraints and sign-off's parasitics of the corner.

set corner $::env(HANDOFF_CORNER)
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_def $::env(HANDOFF_DEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Report each clock's mean arrival at its registers
foreach clock {clk_sample clk_lite clk_readout} {
    puts [format "arrival: %s %s %.3f ns" $corner $clock [mean_clock_arrival $clock]]
}
