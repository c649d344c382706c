# Before detailed placement

# Spread the thread bank's clock gates
# Each thread's gate sits at the centre of its registers, so the twelve gates
# stand in one spot, and the respin's tree puts a strong buffer beside each:
# they filled a 50 um bin to 73.5%. GATE_PADDING sites on either side keep
# them apart while they are legalized.
if {[info exists ::env(GATE_PADDING)] && $::env(GATE_PADDING) ne ""} {
    # With GATE_PADDING_ALL=1 every clock gate is spread so: on the
    # derivative the pattern registers' six gates and the root buffers of
    # their clocks filled a 50 um bin to 70.7%.
    if {[info exists ::env(GATE_PADDING_ALL)] && $::env(GATE_PADDING_ALL) eq "1"} {
        set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *]
        set what "clock gates"
    } else {
        set gates [get_cells -quiet thread_bank.threads*.gate.gate]
        set what "thread bank clock gates"
    }
    if {[llength $gates]} {
        set_placement_padding -instances $gates -left $::env(GATE_PADDING) -right $::env(GATE_PADDING)
    }
    puts "place: [llength $gates] $what padded by $::env(GATE_PADDING) sites"
}
