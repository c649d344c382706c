# Clock arrival bad input
# Applied in the session after the parasitics are read, so that every register
# of clk_sample arrives later by a chain of delay cells at the root. The new nets
# have no parasitics, which leaves the chain's cell delay alone.

set root [get_nets clk_sample]
if {![llength $root]} {
    error "clock_delay_chain: no net clk_sample"
}

# Insert the chain at the port
# Each buffer goes between the port and the one before it.
set length 3
for {set link 0} {$link < $length} {incr link} {
    insert_buffer -net clk_sample -buffer_cell sg13g2_dlygate4sd1_1 \
        -buffer_name clock_delay_chain_$link -net_name clock_delay_chain_net_$link
}
puts "clock_delay_chain: $length sg13g2_dlygate4sd1_1 inserted at the root of clk_sample"
