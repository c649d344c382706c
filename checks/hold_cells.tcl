# Hold cell area

set passed 0
set failed 0
proc judge {name value limit unit text} {
    if {$value < $limit} {
        puts [format "check %s: PASS (%.2f%s %s, under %g%s)" $name $value $unit $text $limit $unit]
        incr ::passed
    } else {
        puts [format "check %s: FAIL (%.2f%s %s, not under %g%s)" $name $value $unit $text $limit $unit]
        incr ::failed
    }
}

# Read the layout
set layout $::env(HOLD_LAYOUT)
if {![file exists $layout]} {
    puts "check hold_cells: FAIL (no layout at $layout)"
    exit 1
}
set reading [catch {
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        foreach lef $::env(HOLD_LEFS) {
            read_lef $lef
        }
        read_def $layout
    }
} message]
if {$reading || [ord::get_db_block] eq "NULL"} {
    puts "check hold_cells: FAIL (cannot read $layout: $message)"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pattern $::env(HOLD_PATTERN)
set rules [expr {[info exists ::env(HOLD_RULES)] ? $::env(HOLD_RULES) : "frozen"}]
puts "hold: [file tail $layout], hold cells named $pattern and every sg13g2_dlygate, $rules rules"

# Sum the areas
# Fill, decap and tap cells are not logic and stay out of the cell area.
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_cells 0
set banned_area 0.0
set banned_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {![string match sg13g2_dlygate* $name] && ![string match $pattern [$inst getName]]} continue
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    if {$name in {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}} {
        set banned_area [expr {$banned_area + $area}]
        incr banned_cells
    }
}
if {$cells == 0} {
    puts "check hold_cells: FAIL (no standard cells in $layout)"
    exit 1
}
puts [format "hold: %d of %d cells, %.1f of %.1f um2, of which %d cells and %.1f um2 are the two longest delay cells" \
    $hold_cells $cells $hold_area $cell_area $banned_cells $banned_area]

# Judge the shares
set plain [expr {100.0 * $hold_area / $cell_area}]
judge hold_limit $plain 10 % "of cell area in hold cells"
if {$rules eq "frozen"} {
    judge hold_frozen $plain 5 % "of cell area in hold cells"

    # The ECO replaces each banned delay cell by buffers of about three times
    # its area, so they count three times here.
    set weighted [expr {100.0 * ($hold_area + 2.0 * $banned_area) / $cell_area}]
    judge hold_weighted $weighted 9 % "of cell area with the two longest delay cells counted three times"
} elseif {$rules ne "eco"} {
    puts "check hold_cells: FAIL (HOLD_RULES is $rules, frozen or eco expected)"
    exit 1
}

puts "hold: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
