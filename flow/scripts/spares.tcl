# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# List the cells of one cluster
set spare_mix {
    sg13g2_dfrbpq_1 1
    sg13g2_mux2_1 1
    sg13g2_xor2_1 1
    sg13g2_a21oi_1 1
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_inv_1 2
}

# Give each module its clusters
# The empty name stands for the logic of every other module.
set spare_modules {
    window_manager 4
    thread_step 4
    axil_regs 3
    {} 5
}

# Check the cells against the library
set dont_use {}
if {[info exists ::env(DONT_USE_CELLS)]} {
    set dont_use $::env(DONT_USE_CELLS)
}
foreach name [concat [dict keys $spare_mix] sg13g2_tielo sg13g2_tiehi] {
    if {[$db findMaster $name] eq "NULL"} {
        error "spares: $name is not in the library"
    }
    foreach pattern $dont_use {
        if {[string match $pattern $name]} {
            error "spares: $name is on the don't-use list"
        }
    }
}

# Split points into groups by place
# The groups start from points evenly spaced in x, so that every run gives the
# same groups.
proc place_groups {points count} {
    set sorted [lsort -real -index 0 $points]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [lindex $sorted [expr {(2 * $i + 1) * [llength $sorted] / (2 * $count)}]]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            lset members $best [linsert [lindex $members $best] end $point]
        }
        set moved 0
        for {set i 0} {$i < $count} {incr i} {
            set group [lindex $members $i]
            if {![llength $group]} continue
            set sum_x 0.0
            set sum_y 0.0
            foreach point $group {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
            if {$centre ne [lindex $centres $i]} {
                set moved 1
            }
            lset centres $i $centre
        }
        if {!$moved} break
    }
    set groups {}
    for {set i 0} {$i < $count} {incr i} {
        lappend groups [list [lindex $centres $i] [lindex $members $i]]
    }
    return $groups
}

# Trace a register's clock pin back to its port
# Clock gates, buffers and inverters are passed.
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match *lgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {_(buf|inv)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Collect placed cells by module
set module_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set dot [string first . $name]
    if {$dot < 0 || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set module [string range $name 0 [expr {$dot - 1}]]
    if {![dict exists $spare_modules $module]} {
        set module {}
    }
    lassign [$inst getLocation] x y
    set clock ""
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
        set clock [clock_port [$clock_pin getNet]]
    }
    dict lappend module_cells $module [list $x $y $clock]
}

# Pick the cluster places
# Each module's cells are split into as many groups as it gets clusters. A
# cluster goes to the group's cell nearest the centroid, not to the centroid
# itself, which can fall on an SRAM. A place within 40 um of an earlier cluster
# passes to the next nearest cell, so that clusters stay apart.
set spacing [expr {40 * $units}]
set clusters {}
dict for {module count} $spare_modules {
    if {![dict exists $module_cells $module]} {
        error "spares: no placed cells of [expr {$module eq {} ? {the other modules} : $module}]"
    }
    foreach group [place_groups [dict get $module_cells $module] $count] {
        lassign $group centre members
        lassign $centre cx cy
        set ranked {}
        set votes {}
        foreach member $members {
            lassign $member x y clock
            lappend ranked [list [expr {hypot($x - $cx, $y - $cy)}] $x $y]
            if {$clock ne ""} {
                dict incr votes $clock
            }
        }
        set place ""
        foreach candidate [lsort -real -index 0 $ranked] {
            lassign $candidate distance x y
            set clear 1
            foreach cluster $clusters {
                lassign [dict get $cluster place] other_x other_y
                if {hypot($x - $other_x, $y - $other_y) < $spacing} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set place [list $x $y]
                break
            }
        }
        if {$place eq ""} {
            error "spares: no place for a cluster near [expr {$module eq {} ? {the other modules} : $module}]"
        }
        if {![dict size $votes]} {
            error "spares: no clocked register near cluster [llength $clusters]"
        }
        set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        set near [expr {$module eq {} ? "other modules" : $module}]
        lappend clusters [dict create place $place clock $clock near $near]
    }
}

# Find the row orientations by height
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# Build each cluster
# Cells go widest first into whichever of two rows is shorter. The tie-low nets
# take at most 8 loads each, the library's fanout limit.
set max_loads 8
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]
set created {}
set index 0
foreach cluster $clusters {
    lassign [dict get $cluster place] x y
    set clock [dict get $cluster clock]
    set prefix "spare_$index"

    # Order the cells widest first
    set cells {}
    dict for {name count} $spare_mix {
        set master [$db findMaster $name]
        regsub {^sg13g2_} $name {} kind
        regsub {_[0-9]+$} $kind {} kind
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [list [$master getWidth] $master "${prefix}_${kind}_$n"]
        }
    }
    set inputs 0
    foreach cell $cells {
        foreach mterm [[lindex $cell 1] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}
                    && [$mterm getName] ni {CLK RESET_B}} {
                incr inputs
            }
        }
    }
    set low_count [expr {($inputs + $max_loads - 1) / $max_loads}]
    for {set n 0} {$n < $low_count} {incr n} {
        lappend cells [list [$low_master getWidth] $low_master "${prefix}_tielo_$n"]
    }
    lappend cells [list [$high_master getWidth] $high_master "${prefix}_tiehi_0"]
    set cells [lsort -integer -decreasing -index 0 $cells]

    # Snap the place to the rows
    set left [$core xMin]
    set bottom [$core yMin]
    set x [expr {$left + round(($x - $left) / double($site_width)) * $site_width}]
    set y [expr {$bottom + round(($y - $bottom) / double($row_height)) * $row_height}]
    set y [expr {min($y, [$core yMax] - 2 * $row_height)}]
    set x [expr {min($x, [$core xMax] - 30 * $units)}]

    # Create and place the cells
    set cursors [list $x $x]
    set spares {}
    foreach cell $cells {
        lassign $cell width master name
        set row [expr {[lindex $cursors 0] <= [lindex $cursors 1] ? 0 : 1}]
        set cell_x [lindex $cursors $row]
        set cell_y [expr {$y + $row * $row_height}]
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} {
            error "spares: could not create $name"
        }
        set orient R0
        if {[dict exists $row_orients $cell_y]} {
            set orient [dict get $row_orients $cell_y]
        }
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus PLACED
        lset cursors $row [expr {$cell_x + $width}]
        lappend spares $inst
    }

    # Tie the inputs
    # The flop's clock pin joins the port net of the clock that most registers
    # of its group use, so that the tree builder puts the flop on a leaf there.
    set low_nets {}
    for {set n 0} {$n < $low_count} {incr n} {
        set net [odb::dbNet_create $block "${prefix}_low_$n"]
        [[$block findInst "${prefix}_tielo_$n"] findITerm L_LO] connect $net
        lappend low_nets $net
    }
    set high_net [odb::dbNet_create $block "${prefix}_high"]
    [[$block findInst "${prefix}_tiehi_0"] findITerm L_HI] connect $high_net
    set load 0
    foreach inst $spares {
        if {[string match *tie* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            if {$pin eq "RESET_B"} {
                $iterm connect $high_net
            } elseif {$pin eq "CLK"} {
                $iterm connect [[$block findBTerm $clock] getNet]
            } else {
                $iterm connect [lindex $low_nets [expr {$load % $low_count}]]
                incr load
            }
        }
    }

    puts [format "spares: cluster %d near %s at (%.1f, %.1f) um, %d cells, clock %s" \
        $index [dict get $cluster near] [expr {double($x) / $units}] [expr {double($y) / $units}] \
        [llength $spares] $clock]
    lappend created {*}$spares
    incr index
}

# Connect the supplies
global_connect

# Keep the gates and tie cells from repair
# Design repair merges tie cells that it is free to change. With the spares
# free, it left 15 of 16 spare flop resets on one tie cell across the core. The
# flops stay free, because the tree builder moves their clock pins to its leaves
# and cannot do so on a dont_touch instance (ODB-0370). Repair leaves a register
# that drives nothing in place.
set kept 0
foreach inst $created {
    if {[$inst findITerm CLK] ne "NULL"} continue
    $inst setDoNotTouch 1
    incr kept
}
puts "spares: [llength $created] cells in $index clusters, $kept kept from repair"
