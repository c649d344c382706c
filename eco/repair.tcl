# Repair at the new capacitance

source [file join [file dirname [info script]] steps.tcl]
set work $::env(ECO_WORK)
set started [clock seconds]
file delete -force $::env(ECO_FIGURES)
read_design $::env(ECO_IN_DB)
set block [ord::get_db_block]

# Keep the frozen layout's cells
# Cells of the frozen layout keep their size, so that none of them has to
# move. The repair buffers their nets instead, and sizes only cells of the ECO.
set kept 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match eco_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "eco: $kept cells of the frozen layout keep their size and place"

# Buffers from weakest to strongest
set clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Find pins over the slew limit
proc slew_violators {} {
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

# Find the centre of an instance in microns
proc centre_um {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Repair in rounds
# Each round extracts the routed layout with the scaled rules, repairs what
# misses, and routes the touched nets again.
set rounds $::env(ECO_ROUNDS)
for {set round 1} {1} {incr round} {
    read_extracted_parasitics $work/repair_$round
    set clean [report_figures "round $round:"]
    if {$clean || $round > $rounds} break
    set before [layout_state]
    global_route -start_incremental

    # Repair slew, capacitance and fanout
    free_test_controls
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)

    # Add repeaters where buffering left a miss
    # A load that a frozen driver cannot reach in time gets a repeater halfway
    # along its wire, and a driver that its whole net overloads gets a strong
    # buffer beside it. Clock nets are left to the report.
    set repeaters 0
    set buffered {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin is_clock]} continue
        set net [$block findNet [get_full_name [get_property $pin net]]]
        if {[dict exists $buffered [$net getName]]} continue
        dict set buffered [$net getName] 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        lassign [centre_um $driver] x0 y0
        if {[get_property $pin direction] eq "input"} {
            lassign [centre_um [$block findInst [get_full_name [get_property $pin instance]]]] x1 y1
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
                -buffer_name eco_repeater -net_name eco_repeater_net
        } else {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location [list $x0 $y0] \
                -buffer_name eco_repeater -net_name eco_repeater_net
        }
        incr repeaters
    }
    hold_test_controls
    note_figure "round $round: $repeaters repeaters added"

    # Size up clock leaves over the clock slew limit
    # The frozen tree misses sign-off's 150 ps at the typical corner on a few
    # leaves that cross a bank's pin channel to an SRAM, and more at the new
    # capacitance. Each of their buffers grows by one size a round.
    set sized {}
    foreach item [slow_clock_pins $::env(ECO_CLOCK_SLEW)] {
        set driver [lindex $item 2]
        set at [lsearch -exact $clock_buffers [[$driver getMaster] getName]]
        if {$driver in $sized || $at < 0 || $at == [llength $clock_buffers] - 1} continue
        $driver setDoNotTouch 0
        replace_cell [$driver getName] [lindex $clock_buffers [expr {$at + 1}]]
        $driver setDoNotTouch 1
        lappend sized $driver
    }
    set sized [llength $sized]
    note_figure "round $round: $sized clock leaf buffers sized up"

    # Repair setup, then hold
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

    # Legalize and reroute
    lassign [settle_edits $before] touched moved
    note_figure "round $round: $touched nets rerouted, $moved cells moved"
}
if {!$clean} {
    note_figure "repair: misses are left after $rounds rounds"
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
write_db $::env(ECO_OUT_DB)
note_figure "repair: took [expr {[clock seconds] - $started}] s"
