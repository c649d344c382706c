# Inverter trees of synthesis
# Sourced by fanout_trees.tcl before global placement. A net that a logic cell or
# a port drives, and that reaches more than min_loads loads through inverters
# alone, is rebuilt with its loads split by parity: loads behind an even number
# of inverters join the net, the others join the output of one new inverter.
# The old inverters and their nets go.

proc is_inverter {inst} {
    regexp {^sg13g2_inv_} [[$inst getMaster] getName]
}

# Collect the leaves under a net through inverters
# Returns {even odd inverters}, each a list.
proc inverter_leaves {net parity even_name odd_name inverters_name} {
    upvar $even_name even $odd_name odd $inverters_name inverters
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_inverter $inst] && ![string match tree* [$inst getName]] && ![$inst isDoNotTouch]} {
            set output [[$inst findITerm Y] getNet]
            lappend inverters $inst
            if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
                inverter_leaves $output [expr {1 - $parity}] even odd inverters
            } elseif {$output ne "NULL"} {
                # An inverter that drives a port stays as it is
                set inverters [lrange $inverters 0 end-1]
                if {$parity} { lappend odd $iterm } else { lappend even $iterm }
            }
        } elseif {$parity} {
            lappend odd $iterm
        } else {
            lappend even $iterm
        }
    }
}

proc collapse_inverter_trees {min_loads} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL RESET SCAN}} continue
        set driver ""
        set inverter_loads 0
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock 1
            } elseif {[is_inverter [$iterm getInst]]} {
                incr inverter_loads
            }
        }
        if {$clock || $inverter_loads == 0} continue
        if {$driver eq "" && [llength [$net getBTerms]] == 0} continue
        if {$driver ne "" && ([is_inverter $driver] || [regexp {_buf_} [[$driver getMaster] getName]])} continue
        lappend candidates $net
    }
    set rebuilt 0
    set removed 0
    foreach net $candidates {
        set even {}
        set odd {}
        set inverters {}
        inverter_leaves $net 0 even odd inverters
        if {[llength $even] + [llength $odd] <= $min_loads || [llength $inverters] < 2} continue
        set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
        # Free the leaves, then take the inverters and their nets away
        foreach iterm [concat $even $odd] {
            $iterm disconnect
        }
        foreach inst $inverters {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            }
            incr removed
        }
        foreach iterm $even {
            $iterm connect $net
        }
        if {[llength $odd]} {
            set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] treeinv_$name]
            set inverted [odb::dbNet_create $block treeinv_${name}_net]
            [$inverter findITerm A] connect $net
            [$inverter findITerm Y] connect $inverted
            # Place it at the driver, or at the loads' centre for a port
            set xs {}
            set ys {}
            foreach iterm $odd {
                set box [[$iterm getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            $inverter setLocation [expr {round([tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0)}] \
                [expr {round([tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0)}]
            $inverter setPlacementStatus PLACED
            foreach iterm $odd {
                $iterm connect $inverted
            }
        }
        puts [format "trees: %s through %d inverters, %d loads in phase, %d inverted" \
            [$net getName] [llength $inverters] [llength $even] [llength $odd]]
        incr rebuilt
    }
    puts "trees: $rebuilt inverter trees of synthesis taken apart, $removed inverters removed"
}
