# Kit update ECO steps

# Read libraries, layout and constraints
# The frozen database already holds the built clock trees, so the constraints
# are read with the tree in place and every clock propagated.
proc read_design {db} {
    define_corners slow typ fast
    foreach corner {slow typ fast} {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $db
    set ::clock_tree_built 1
    read_sdc $::env(ECO_CONSTRAINTS)
    set_propagated_clock [all_clocks]
    source $::env(LAYER_PARASITICS_FILE)
    set_dont_use [banned_cells]
    source $::env(FASTROUTE_TCL)
}

# Read the kit update's don't-use list
proc banned_cells {} {
    set cells {}
    set list [open $::env(ECO_DONT_USE)]
    foreach line [split [read $list] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend cells $line
        }
    }
    close $list
    if {![llength $cells]} {
        error "eco: no cells in $::env(ECO_DONT_USE)"
    }
    return $cells
}

# Count instances of the banned cells
proc banned_count {} {
    set banned [banned_cells]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $banned} {
            incr count
        }
    }
    return $count
}

# Read the cut resistances of the technology LEF
# Sign-off extracts with these, while the flow's set_layer_rc has stored the
# estimate's via resistances, ten times lower, in the database.
proc lef_cut_resistances {lef} {
    set found {}
    set layer ""
    set cut 0
    set file [open $lef]
    foreach line [split [read $file] "\n"] {
        set words [regexp -all -inline {[^\s;]+} $line]
        switch -- [lindex $words 0] {
            LAYER { set layer [lindex $words 1]; set cut 0 }
            TYPE { set cut [expr {$layer ne "" && [lindex $words 1] eq "CUT"}] }
            END { set layer "" }
            RESISTANCE {
                if {$cut && ![dict exists $found $layer]} {
                    dict set found $layer [lindex $words 1]
                }
            }
        }
    }
    close $file
    if {![dict size $found]} {
        error "eco: no cut resistance in $lef"
    }
    return $found
}

# Copy a SPEF with its capacitance unit scaled
proc scale_spef {source target scale} {
    set in [open $source]
    set out [open $target w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            set scaled 1
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$scaled} {
        error "eco: no C_UNIT line in $source"
    }
}

# Extract with the scaled rules and read the parasitics of each corner
# As in sign-off, the layout is extracted once, and the slow and fast corners
# are timed at that capacitance times their factors. The typical corner serves
# the clock slew limit.
proc read_extracted_parasitics {stem} {
    set tech [ord::get_db_tech]
    set kept {}
    dict for {layer ohms} [lef_cut_resistances $::env(TECH_LEF)] {
        set cut [$tech findLayer $layer]
        dict set kept $layer [$cut getResistance]
        $cut setResistance $ohms
    }
    if {![info exists ::process_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::process_corner_defined 1
    }
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    write_spef $stem.spef
    dict for {layer ohms} $kept {
        [$tech findLayer $layer] setResistance $ohms
    }
    foreach {corner scale} [list slow $::env(ECO_SLOW_RC_FACTOR) typ 1.0 fast $::env(ECO_FAST_RC_FACTOR)] {
        scale_spef $stem.spef $stem.$corner.spef $scale
        read_spef -corner $corner $stem.$corner.spef
    }
    puts "eco: parasitics of $stem read at C x$::env(ECO_SLOW_RC_FACTOR) (slow) and x$::env(ECO_FAST_RC_FACTOR) (fast)"
}

# Free the test controls
# The functional constraints hold scan_en, scan_mode and scan_in constant, so
# the timer gives their nets no slew at all. Sign-off judges slew and load on
# those nets too, so they are freed whenever limits are checked or repaired.
proc free_test_controls {} {
    unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
}

proc hold_test_controls {} {
    set_case_analysis 0 [get_ports {scan_en scan_mode scan_in[*]}]
}

# Worst slack of one side at one corner
proc worst_slack {side corner} {
    with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -format slack_only -digits 3
    }
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {^\S.*\s(-?[0-9.]+)\s*$} $line -> slack] && [string is double -strict $slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "eco: no $side slack at corner $corner"
    }
    return $worst
}

# Count pins over the slew, capacitance and fanout limits
proc limit_violations {} {
    free_test_controls
    set counts {}
    foreach kind {max_slew max_capacitance max_fanout} {
        with_output_to_variable text {
            report_check_types -$kind -violators
        }
        dict set counts $kind [regexp -all {\(VIOLATED\)} $text]
    }
    with_output_to_variable text {
        report_check_types -max_slew -max_count 1
    }
    hold_test_controls
    set worst_slew ""
    foreach line [split $text "\n"] {
        if {[regexp {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)} $line -> limit slew]} {
            set worst_slew $slew
            break
        }
    }
    dict set counts worst_slew $worst_slew
    return $counts
}

# Find register clock pins over a slew at the typical corner
# The constraints' clock path limit is tightened to the given slew for the
# report alone, and put back from the constraints as written. Returns
# {pin slew driver} of every pin over it, macros aside, as sign-off counts.
proc slow_clock_pins {limit} {
    set written [file join $::env(ECO_WORK) clock_limits.sdc]
    write_sdc $written
    set file [open $written]
    set restore [lsearch -all -inline -regexp [split [read $file] "\n"] {^set_max_transition .*-clock_path}]
    close $file
    set_max_transition -clock_path $limit [all_clocks]
    with_output_to_variable text {
        report_check_types -max_slew -corner typ -violators -digits 4
    }
    foreach line $restore {
        eval $line
    }
    set block [ord::get_db_block]
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" || ![get_property $pin is_register_clock]} continue
        if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} continue
        set net [$block findNet [get_full_name [get_property $pin net]]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend found [list $name $slew [$iterm getInst]]
            }
        }
    }
    return $found
}

# Report the timing and limits of the layout
# Each line goes to the log and to the figures file of the stage.
proc report_figures {label} {
    set setup [worst_slack max slow]
    set hold_fast [worst_slack min fast]
    set hold_slow [worst_slack min slow]
    with_output_to_variable text {
        report_tns -max -digits 3
    }
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> tns
    set limits [limit_violations]
    set clock_worst 0.0
    set clock_pins [slow_clock_pins $::env(ECO_CLOCK_SLEW)]
    foreach item $clock_pins {
        set clock_worst [expr {max($clock_worst, [lindex $item 1])}]
    }
    set clock_over [llength $clock_pins]
    set lines [list \
        [format "eco: %s setup slack at slow %.3f ns, TNS %s ns" $label $setup $tns] \
        [format "eco: %s hold slack at fast %.3f ns, at slow %.3f ns" $label $hold_fast $hold_slow] \
        [format "eco: %s %d pins over the slew limit, worst slew %s ns, %d over capacitance, %d over fanout" \
            $label [dict get $limits max_slew] [dict get $limits worst_slew] \
            [dict get $limits max_capacitance] [dict get $limits max_fanout]] \
        [format "eco: %s %d register clock pins over %.0f ps at typical%s" $label $clock_over \
            [expr {1000 * $::env(ECO_CLOCK_SLEW)}] [expr {$clock_over ? [format ", worst %.0f ps" [expr {1000 * $clock_worst}]] : ""}]]]
    set figures [open $::env(ECO_FIGURES) a]
    foreach line $lines {
        puts $line
        puts $figures $line
    }
    close $figures
    return [expr {$setup >= 0 && $hold_fast >= 0 && $hold_slow >= 0 && $clock_over == 0
                  && [dict get $limits max_slew] == 0 && [dict get $limits max_capacitance] == 0
                  && [dict get $limits max_fanout] == 0}]
}

# Note one figure of the stage
proc note_figure {line} {
    puts "eco: $line"
    set figures [open $::env(ECO_FIGURES) a]
    puts $figures "eco: $line"
    close $figures
}

# Record every instance and the pins of every net
proc layout_state {} {
    set cells {}
    set nets {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [net_pins $net]
    }
    return [list $cells $nets]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Legalize and reroute after edits
# Every cell that was there before the edits and still stands where it was is
# locked while the new cells are legalized, so only those move. A cell that
# was sized up and now overlaps a neighbour is left free. Every net whose pins
# changed or moved loses its wires, and the incremental global route and the
# detailed route then route those nets alone.
proc settle_edits {before} {
    lassign $before cells nets
    set block [ord::get_db_block]
    set rows {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lrange [dict get $cells $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} continue
        set box [$inst getBBox]
        set resized [expr {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]}]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $resized $inst]
    }
    set locked {}
    set grown 0
    dict for {row found} $rows {
        set found [lsort -integer -index 0 $found]
        set free {}
        for {set i 0} {$i < [llength $found]} {incr i} {
            lassign [lindex $found $i] x0 x1 resized inst
            set next [lindex $found [expr {$i + 1}]]
            if {$next ne "" && [lindex $next 0] < $x1} {
                if {$resized} {
                    lappend free $inst
                } elseif {[lindex $next 2]} {
                    lappend free [lindex $next 3]
                }
            }
        }
        incr grown [llength $free]
        foreach item $found {
            set inst [lindex $item 3]
            if {$inst ni $free} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Find the touched nets
    set touched {}
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
        if {[dict exists $cells $name] && [lrange [dict get $cells $name] 1 end] ne [lrange $now 1 end]} {
            puts "eco: $name moved from [lrange [dict get $cells $name] 1 end] to [lrange $now 1 end]"
            incr moved
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }

    # Reroute them
    set unwired 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    puts "eco: [llength $locked] cells locked, $grown sized up over a neighbour, $moved old cells moved,\
        [dict size $touched] nets touched, $unwired wires removed"
    global_route -end_incremental
    detailed_route {*}$::env(ECO_ROUTE_ARGS)
    return [list [dict size $touched] $moved]
}
