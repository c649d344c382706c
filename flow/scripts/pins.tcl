# Pin placement
# Sample pins face the deserializer on the south edge of the spine, trigger and
# stream pins the timebase and memory on its north edge, and the rest the west
# edge. Every pin is fixed here; the order is written for chip integration.

source [file join [file dirname [info script]] plan.tcl]
set plan [plan_geometry]
set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_width [plan_micron [$die xMax]]
set ::die_height [plan_micron [$die yMax]]
lassign [dict get $plan spine] spine_west spine_east

# Expand bus names
proc port_bits {pattern} {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    if {![llength $names]} {
        error "pins: no port matches $pattern"
    }
    lsort -dictionary $names
}

# Spread pins over a stretch of an edge
proc spread_pins {edge layer names from to} {
    set count [llength $names]
    set pitch [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        switch $edge {
            south { set location [list $along 0] }
            north { set location [list $along $::die_height] }
            west  { set location [list 0 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend ::pin_order [list $edge $name $layer]
        incr index
    }
    puts [format "pins: %d on the %s edge at %.2f um pitch on %s" $count $edge $pitch $layer]
}
set ::pin_order {}

# South edge
# smp_valid sits between channels 3 and 4, because every channel reads it.
set data [port_bits {smp_data[*]}]
set south [concat [lrange $data 0 127] smp_valid [lrange $data 128 end]]
spread_pins south Metal4 $south $spine_west $spine_east

# North edge
# The trigger leaves from the west half and the stream from the east half, nearer
# the history banks.
set north [concat trig_pulse [port_bits {trig_thread[*]}] [port_bits {trig_timestamp[*]}] \
    [port_bits {m_axis_tdata[*]}] m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tready]
spread_pins north Metal4 $north $spine_west $spine_east

# West edge, south to north
# The clocks sit near the middle so that their trees start central to the spine.
set west [concat scan_en scan_mode [port_bits {scan_in[*]}] \
    [port_bits {s_axil_aw*}] [port_bits {s_axil_w*}] [port_bits {s_axil_b*}] \
    rst_sample_n clk_sample clk_lite rst_lite_n clk_readout rst_readout_n \
    [port_bits {s_axil_ar*}] [port_bits {s_axil_r*}] [port_bits {scan_out[*]}]]
lassign [dict get $plan core] core_llx core_lly core_urx core_ury
spread_pins west Metal3 $west $core_lly $core_ury

# Check that every port has a place
set placed [llength $::pin_order]
set ports [llength [get_ports *]]
if {$placed != $ports} {
    error "pins: $placed of $ports ports placed"
}

# Write the pin order
set out [open $::env(PIN_ORDER_FILE) w]
puts $out "# edge index port layer x_um y_um, south and north west to east, west south to north"
set index 0
set last_edge ""
foreach entry $::pin_order {
    lassign $entry edge name layer
    if {$edge ne $last_edge} {
        set index 0
        set last_edge $edge
    }
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [$bpin getBBox]
    puts $out [format "%s %d %s %s %.3f %.3f" $edge $index $name $layer \
        [plan_micron [expr {([$box xMin] + [$box xMax]) / 2}]] [plan_micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr index
}
close $out
puts "pins: order written to $::env(PIN_ORDER_FILE)"
