# Timing model of one corner
# Each corner is written in a session of its own. With several corners loaded,
# the fast model took the slow corner's clock-to-output.

set corner $::env(HANDOFF_CORNER)

# Read the layout and this corner's libraries
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_def $::env(HANDOFF_DEF)

# Read the functional constraints
# The copy has no set_driving_cell lines. A driving cell on a clock port would be
# counted into every arc, and the chip brings its own drivers.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Read sign-off's parasitics of this corner
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# Write the model
write_timing_model -library_name scawtite_trg_$corner -cell_name scawtite_trg $::env(HANDOFF_LIBERTY)
puts "handoff: timing model at $corner written"
