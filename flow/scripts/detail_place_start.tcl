# Before detailed placement

# Spread the thread bank's clock gates
# Each thread's gate sits at the centre of its registers, so the twelve gates
# stand in one spot, and the respin's tree puts a strong buffer beside each:
# they filled a 50 um bin to 73.5%. GATE_PADDING sites on either side keep
# them apart while they are legalized.
if {[info exists ::env(GATE_PADDING)] && $::env(GATE_PADDING) ne ""} {
    set gates [get_cells -quiet thread_bank.threads*.gate.gate]
    if {[llength $gates]} {
        set_placement_padding -instances $gates -left $::env(GATE_PADDING) -right $::env(GATE_PADDING)
    }
    puts "place: [llength $gates] thread bank clock gates padded by $::env(GATE_PADDING) sites"
}
