# Scan chain stitching
# After global placement the scan flops are ordered by clock tree and then by
# place, and cut into chains of nearly equal length. A chain that passes from one
# clock tree to another does so through a lockup latch, open while the launching
# clock is low. A synchronizer's second stage always follows its first stage, so
# no chain ends on a first stage and the first stage feeds nothing else.

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set ::stitch_bin [expr {100.0 * [$block getDbUnitsPerMicron]}]
set scan_masters [dict values $::plan_scan_twins]

# Trace a clock pin back to its port
# Buffers, inverters and clock gates are passed; any other driver ends the trace.
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return unknown
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *slgcp* $master] || [string match *lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {_(buf|inv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $master
        }
    }
    return unknown
}

# Collect the scan flops with their trees and places
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lassign [$inst getLocation] x y
        set root [clock_root [[$inst findITerm CLK] getNet]]
        lappend flops [list $inst $root $x $y]
    }
}
if {![llength $flops]} {
    error "scan: no scan flops found"
}

# Order each tree in columns, up one column and down the next
proc place_key {entry} {
    lassign $entry inst root x y
    set column [expr {int($x / $::stitch_bin)}]
    set along [expr {$column % 2 ? -$y : $y}]
    return [list $column $along]
}
set order {}
set roots [lsort -unique [lmap entry $flops { lindex $entry 1 }]]
foreach root $roots {
    set members [lsearch -all -inline -index 1 $flops $root]
    set keyed [lmap entry $members { list {*}[place_key $entry] [lindex $entry 0] $root }]
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lrange $entry 2 3]
    }
    puts "scan: [llength $members] flops on the tree of $root"
}

# Keep each synchronizer's second stage right behind its first
set first_stages {}
foreach entry $order {
    set inst [lindex $entry 0]
    if {[string match {*.first_stage*} [$inst getName]]} {
        dict set first_stages [$inst getName] $inst
    }
}
dict for {name inst} $first_stages {
    set output [[$inst findITerm Q] getNet]
    set second ""
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
            set second [$iterm getInst]
        }
    }
    if {$second eq ""} {
        puts "scan: warning: synchronizer stage $name drives no second stage"
        continue
    }
    set at [lsearch -index 0 $order $second]
    set entry [lindex $order $at]
    set order [lreplace $order $at $at]
    set at [lsearch -index 0 $order $inst]
    set order [linsert $order [expr {$at + 1}] $entry]
}

# Cut the order into chains
# A cut that would separate a first stage from its second moves one flop on.
set total [llength $order]
set cuts {0}
for {set chain 1} {$chain < $chains} {incr chain} {
    set cut [expr {($total * $chain) / $chains}]
    if {[string match {*.first_stage*} [[lindex $order [expr {$cut - 1}] 0] getName]]} {
        incr cut
    }
    lappend cuts $cut
}
lappend cuts $total

# Find the net behind a port and its port buffer
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_scan"]
        $bterm connect $net
    }
    return $net
}

set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set latches 0
set report [open $::env(SCAN_CHAIN_REPORT) w]
puts $report "# chain length lockups first last"
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts $chain+1] - 1}]]

    # Start at scan_in, behind its port buffer
    # A scan input that the RTL leaves unread has no buffer yet, so it gets one
    # of its own, as every switching port has. Timing repair would take it out
    # again as a buffer that drives a single flop, so it is kept from repair.
    set input [port_net "scan_in\[$chain\]"]
    set buffered 0
    foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal] && [regexp {_buf} [[[$iterm getInst] getMaster] getName]]} {
            set input [[[$iterm getInst] findITerm X] getNet]
            set buffered 1
        }
    }
    if {!$buffered} {
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "scan_in_buffer_$chain"]
        lassign [[lindex $members 0 0] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        set input [odb::dbNet_create $block "scan_in_${chain}_buffered"]
        [$buffer findITerm X] connect $input
        $buffer setDoNotTouch 1
    }
    set previous ""
    set previous_root ""
    set net $input
    set lockups 0
    foreach entry $members {
        lassign $entry inst root

        # Cross between trees through a lockup latch
        if {$previous ne "" && $root ne $previous_root} {
            set name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set high [odb::dbNet_create $block "${name}_high"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net
            incr lockups
            incr latches
        }
        set shift_in [$inst findITerm SCD]
        $shift_in disconnect
        $shift_in connect $net
        set net [[$inst findITerm Q] getNet]
        set previous $inst
        set previous_root $root
    }

    # End at scan_out, through its port buffer where there is one
    set output [port_net "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [regexp {_buf} [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $net
    } else {
        # Give the port a buffer of its own, as every switching port has
        set tie_net $output
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "scan_out_buffer_$chain"]
        lassign [$previous getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $bterm disconnect
        set port_net [odb::dbNet_create $block "scan_out_$chain"]
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
    }

    # Remove the tie cell that held scan_out low
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            set tie [$iterm getInst]
            if {[string match *tielo* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
            odb::dbNet_destroy $tie_net
        }
    }
    puts $report [format "%d %d %d %s %s" $chain [llength $members] $lockups \
        [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
    puts "scan: chain $chain holds [llength $members] flops and $lockups lockup latches"
}
close $report
puts "scan: $total flops in $chains chains, $latches lockup latches"

# Connect the supplies of the new cells
global_connect
