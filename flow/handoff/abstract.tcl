# Abstract of the block

# Read the layout
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Block every layer in use over the whole die
# The chip may then cross the block on TopMetal2 only. The supply pins stay
# visible on TopMetal1, where the chip's TopMetal2 straps drop their vias.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "handoff: abstract written to $::env(HANDOFF_LEF)"
