# Local placement density

set limit 70.0
set bin_um [expr {[info exists ::env(DENSITY_BIN_UM)] ? $::env(DENSITY_BIN_UM) : 50.0}]

# Read the layout
set layout $::env(DENSITY_LAYOUT)
if {![file exists $layout]} {
    puts "check density: FAIL (no layout at $layout)"
    exit 1
}
set reading [catch {
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        foreach lef $::env(DENSITY_LEFS) {
            read_lef $lef
        }
        read_def $layout
    }
} message]
if {$reading || [ord::get_db_block] eq "NULL"} {
    puts "check density: FAIL (cannot read $layout: $message)"
    exit 1
}
if {[info exists ::env(DENSITY_EDIT)] && $::env(DENSITY_EDIT) ne ""} {
    puts "density: applying $::env(DENSITY_EDIT)"
    source $::env(DENSITY_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set bin [expr {round($bin_um * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
puts "density: [file tail $layout], $columns x $rows bins of $bin_um um"

# Area of rectangles' union
# Used on the few macro and blockage shapes inside one bin.
proc union_area {boxes} {
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set ys [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box a0 b0 a1 b1
                if {$a0 <= $x0 && $x1 <= $a1 && $b0 <= $y0 && $y1 <= $b1} {
                    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

# Collect macros and hard placement blockages
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the free area of every bin
set free {}
set used {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x0 [expr {$core_x + $column * $bin}]
        set y0 [expr {$core_y + $row * $bin}]
        set x1 [expr {min($x0 + $bin, [$core xMax])}]
        set y1 [expr {min($y0 + $bin, [$core yMax])}]
        set inside {}
        foreach box $blocked {
            lassign $box a0 b0 a1 b1
            if {$a1 <= $x0 || $a0 >= $x1 || $b1 <= $y0 || $b0 >= $y1} continue
            lappend inside [list [expr {max($a0, $x0)}] [expr {max($b0, $y0)}] [expr {min($a1, $x1)}] [expr {min($b1, $y1)}]]
        }
        dict set free $column,$row [expr {double($x1 - $x0) * ($y1 - $y0) - [union_area $inside]}]
        dict set used $column,$row 0.0
    }
}

# Spread each cell's area over the bins it overlaps
# Fill and decap cells only take what is left, so they are not counted.
set cells 0
set unplaced 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    incr cells
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
    set first_column [expr {max(0, ([$box xMin] - $core_x) / $bin)}]
    set last_column [expr {min($columns - 1, ([$box xMax] - 1 - $core_x) / $bin)}]
    set first_row [expr {max(0, ([$box yMin] - $core_y) / $bin)}]
    set last_row [expr {min($rows - 1, ([$box yMax] - 1 - $core_y) / $bin)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        set x0 [expr {max([$box xMin], $core_x + $column * $bin)}]
        set x1 [expr {min([$box xMax], $core_x + ($column + 1) * $bin)}]
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set y0 [expr {max([$box yMin], $core_y + $row * $bin)}]
            set y1 [expr {min([$box yMax], $core_y + ($row + 1) * $bin)}]
            if {$x1 > $x0 && $y1 > $y0} {
                dict set used $column,$row [expr {[dict get $used $column,$row] + double($x1 - $x0) * ($y1 - $y0)}]
            }
        }
    }
}
if {$cells == 0 || $unplaced > 0} {
    puts "check density: FAIL ($cells cells placed, $unplaced not placed)"
    exit 1
}

# Judge every bin that is at least half free
# A bin that macros almost cover holds a sliver of row, whose density says
# nothing about room for the ECO, so it is reported but not judged.
set full_bin [expr {double($bin) * $bin}]
set judged 0
set over 0
set worst 0.0
set worst_bin ""
set sliver_worst 0.0
set total_free 0.0
dict for {key area} $free {
    set total_free [expr {$total_free + $area}]
    if {$area <= 0.0} continue
    set density [expr {100.0 * [dict get $used $key] / $area}]
    if {$area < 0.5 * $full_bin} {
        set sliver_worst [expr {max($sliver_worst, $density)}]
        continue
    }
    incr judged
    if {$density >= $limit} {
        incr over
    }
    if {$density > $worst} {
        set worst $density
        set worst_bin $key
    }
}
if {$judged == 0} {
    puts "check density: FAIL (no bin is half free)"
    exit 1
}
lassign [split $worst_bin ,] column row
set worst_x [expr {($core_x + ($column + 0.5) * $bin) / double($dbu)}]
set worst_y [expr {($core_y + ($row + 0.5) * $bin) / double($dbu)}]
puts [format "density: %d cells, %.1f%% of the free core on average, %.1f%% at most in bins under half free" \
    $cells [expr {100.0 * $cell_area / $total_free}] $sliver_worst]
puts [format "density: densest bin at (%.0f, %.0f) um holds %.1f%%, %d of %d judged bins at %g%% or more" \
    $worst_x $worst_y $worst $over $judged $limit]
if {$over} {
    puts [format "check density: FAIL (%.1f%% in the densest of %d bins of %g um, not under %g%%)" $worst $judged $bin_um $limit]
    exit 1
}
puts [format "check density: PASS (%.1f%% in the densest of %d bins of %g um, under %g%%)" $worst $judged $bin_um $limit]
