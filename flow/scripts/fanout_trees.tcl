# Buffer trees for high-fanout nets
# Left to the placement repair, scan_en became a chain of 1,587 buffers, 27
# deep, whose long hops broke the slew limit at sign-off, and control nets of a
# few hundred loads became chains up to 14 deep. Each net with more than
# TREE_MIN_LOADS loads gets a tree instead: the loads are split into clusters of
# at most eight by place, each cluster gets a buffer at its centre, and the
# buffers are clustered again until eight or fewer remain on the driver. The
# trees are built from the first placement, kept through global placement, and
# built again from the loads' final places.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::tree_max_fanout 8
set ::tree_dbu $dbu
set min_loads $::env(TREE_MIN_LOADS)

# Split members into clusters of at most max_fanout
# A member is {x y object}. Each split halves the set across its longer side.
proc split_members {members} {
    set max_fanout $::tree_max_fanout
    if {[llength $members] <= $max_fanout} {
        return [list $members]
    }
    set xs [lmap member $members { lindex $member 0 }]
    set ys [lmap member $members { lindex $member 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $members]
    # Halve at a multiple of max_fanout so that clusters stay full
    set groups [expr {([llength $members] + $max_fanout - 1) / $max_fanout}]
    set half [expr {(($groups + 1) / 2) * $max_fanout}]
    concat [split_members [lrange $sorted 0 $half-1]] [split_members [lrange $sorted $half end]]
}

# Choose a buffer by the cluster's span
proc tree_master {members} {
    set dbu $::tree_dbu
    set xs [lmap member $members { lindex $member 0 }]
    set ys [lmap member $members { lindex $member 1 }]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span < 150} {
        return sg13g2_buf_2
    } elseif {$span < 500} {
        return sg13g2_buf_4
    }
    return sg13g2_buf_8
}

# Find where an instance pin stands
proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Build a tree over a net's loads
proc build_tree {net loads} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set name [$net getName]
    set members [lmap iterm $loads { list {*}[pin_place $iterm] $iterm }]
    set level 0
    set added 0
    while {[llength $members] > $::tree_max_fanout} {
        incr level
        set next {}
        set index 0
        foreach cluster [split_members $members] {
            set xs [lmap member $cluster { lindex $member 0 }]
            set ys [lmap member $cluster { lindex $member 1 }]
            set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
            set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
            set master [$db findMaster [tree_master $cluster]]
            set buffer_name "tree_${level}_${index}_[regsub -all {[^A-Za-z0-9_]} $name _]"
            set buffer [odb::dbInst_create $block $master $buffer_name]
            set branch [odb::dbNet_create $block ${buffer_name}_net]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $branch
            foreach member $cluster {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $branch
            }
            set input [$buffer findITerm A]
            $input connect $net
            lappend next [list $x $y $input]
            incr index
            incr added
        }
        set members $next
    }

    # Drive a tree through a root buffer beside its driver
    # With TREE_ROOT_BUFFER=1 a tree gets a buffer at its driver, a cell or a
    # port, when it is built again after global placement, because a small gate
    # or a port's weak driver cannot drive the top level's wires across the die:
    # a four-input NOR reached 2.2 ns of slew there, and scan_en 1.53 ns.
    # Global placement itself still sees the trees without it.
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
            set driver $bterm
        }
    }
    set rebuild [expr {[info exists ::tree_rebuild] && $::tree_rebuild}]
    if {$rebuild && $level > 0 && $driver ne "" && [info exists ::env(TREE_ROOT_BUFFER)] && $::env(TREE_ROOT_BUFFER) eq "1"} {
        set buffer_name "tree_0_0_[regsub -all {[^A-Za-z0-9_]} $name _]"
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $buffer_name]
        set branch [odb::dbNet_create $block ${buffer_name}_net]
        $buffer setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $branch
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        incr added
    }
    puts [format "trees: %s, %d loads, %d levels" $name [llength $loads] $level]
    return $added
}

# Take a tree apart
# Returns the loads at its leaves, which are joined to the root net again.
proc remove_tree {net} {
    set block [ord::get_db_block]
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match tree_* [$inst getName]]} {
                set branch [[$inst findITerm X] getNet]
                $inst setDoNotTouch 0
                if {$branch eq "NULL"} {
                    puts "trees: [$inst getName] drives no net"
                    continue
                }
                $branch setDoNotTouch 0
                lappend pending $branch
            } else {
                lappend loads $iterm
            }
        }
        if {$current ne $net} {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {[string match tree_* [$inst getName]] && [$iterm isOutputSignal]} {
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbNet_destroy $current
        }
    }
    foreach iterm [$net getITerms] {
        if {[string match tree_* [[$iterm getInst] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $loads
}

if {[info exists ::tree_rebuild] && $::tree_rebuild} {
    # Free the inverters of inverter_trees.tcl, which stand among a root's loads
    foreach inst [$block getInsts] {
        if {[string match treeinv_* [$inst getName]]} {
            $inst setDoNotTouch 0
            [[$inst findITerm Y] getNet] setDoNotTouch 0
        }
    }

    # Rebuild every tree from where placement put its loads
    set roots {}
    foreach inst [$block getInsts] {
        if {![string match tree_* [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            puts "trees: [$inst getName] has no input net"
            continue
        }
        set driver_is_tree 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match tree_* [[$iterm getInst] getName]]} {
                set driver_is_tree 1
            }
        }
        if {!$driver_is_tree && [lsearch -exact $roots $net] < 0} {
            lappend roots $net
        }
    }
    # Take every tree apart before building any, because repair may have split a
    # root, and the new buffers take their old names again
    set taken {}
    foreach net $roots {
        lappend taken [list $net [remove_tree $net]]
    }
    set added 0
    foreach entry $taken {
        incr added [build_tree {*}$entry]
    }
    puts "trees: $added buffers on [llength $roots] nets rebuilt after placement"
} else {
    # Take out the synthesis buffers first
    # Timing-driven placement does the same right after this hook, so the nets
    # are judged by their real loads.
    remove_buffers

    # Take out the synthesis inverter trees
    # Synthesis drives a wide enable through a tree of inverters, so that the
    # enable net itself has only a few loads and no tree of its own; the
    # placement repair then strung those inverters and its own buffers into
    # chains up to 14 deep. With TREE_THROUGH_INVERTERS=1 such a net's loads are
    # collected through the inverters by parity: the even ones join the net, the
    # odd ones a single inverter after it (named treeinv_), and both nets are
    # then judged below like any other.
    if {[info exists ::env(TREE_THROUGH_INVERTERS)] && $::env(TREE_THROUGH_INVERTERS) eq "1"} {
        source [file join [file dirname [info script]] inverter_trees.tcl]
        collapse_inverter_trees $min_loads
    }

    # Pick the nets
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL RESET SCAN}} continue
        set loads {}
        set driven 0
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driven 1
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock 1
            } else {
                lappend loads $iterm
            }
        }
        if {!$clock && [llength $loads] > $min_loads && ($driven || [llength [$net getBTerms]])} {
            lappend nets [list $net $loads]
        }
    }

    # Build the trees
    set added 0
    foreach entry $nets {
        incr added [build_tree {*}$entry]
    }
    puts "trees: $added buffers on [llength $nets] nets with more than $min_loads loads"
}

# Join the new buffers to the supplies
global_connect

# Keep the trees through placement
# Timing-driven placement removes buffers that it did not place itself. After
# it the trees are rebuilt from the loads' new places and left free for repair.
set keep [expr {!([info exists ::tree_rebuild] && $::tree_rebuild)}]
foreach inst [$block getInsts] {
    if {[string match tree_* [$inst getName]] || [string match treeinv_* [$inst getName]]} {
        $inst setDoNotTouch $keep
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm Y]
        }
        [$output getNet] setDoNotTouch $keep
    }
}
