# Derivative pin placement

source [file join [file dirname [info script]] plan.tcl]
set plan [deep_plan_geometry]
set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_height [plan_micron [$die yMax]]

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
    puts [format "pins: %d on the %s edge from %.2f to %.2f um at %.2f um pitch on %s" \
        $count $edge $from $to $pitch $layer]
}
set ::pin_order {}

# Keep the grade's order on every edge
# The chip's bump plan follows the grade's pin order by edge and index, so each
# list below is the grade's and only its stretch along the edge is the
# derivative's own.

# Place the sample pins over the sample domain
# smp_valid sits between channels 3 and 4, because every channel reads it.
set data [port_bits {smp_data[*]}]
set south [concat [lrange $data 0 127] smp_valid [lrange $data 128 end]]
spread_pins south Metal4 $south {*}[dict get $plan sample_pins]

# Place the trigger pins over the spine and the stream pins over the banks
set trigger [concat trig_pulse [port_bits {trig_thread[*]}] [port_bits {trig_timestamp[*]}]]
set stream [concat [port_bits {m_axis_tdata[*]}] m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tready]
spread_pins north Metal4 $trigger {*}[dict get $plan trigger_pins]
spread_pins north Metal4 $stream {*}[dict get $plan stream_pins]

# Place the west pins, south to north, above the state table
# The clocks sit near the middle so that their trees start central to the spine.
set west [concat scan_en scan_mode [port_bits {scan_in[*]}] \
    [port_bits {s_axil_aw*}] [port_bits {s_axil_w*}] [port_bits {s_axil_b*}] \
    rst_sample_n clk_sample clk_lite rst_lite_n clk_readout rst_readout_n \
    [port_bits {s_axil_ar*}] [port_bits {s_axil_r*}] [port_bits {scan_out[*]}]]
spread_pins west Metal3 $west {*}[dict get $plan west_pins]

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
