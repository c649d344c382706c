# Clock tree completion and timing repair

set block [ord::get_db_block]
set max_fanout 8

# Trace a clock net back to its port
# Returns the port and the inversion count, or nothing where a clock gate or
# other logic stands in the way.
proc clock_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $inversions]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {_inv_} $master]} {
            incr inversions
        } elseif {![regexp {_buf_} $master]} {
            return {}
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

# Find the centre of an object
proc box_centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Count the loads of a net
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr count
        }
    }
    return $count
}

# Find the registers on one SRAM port
# Data and control pins are followed through buffers to the flops that launch
# or capture them.
proc port_registers {inst prefix} {
    set registers {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match "${prefix}_*" $pin] || [string match *CLK* $pin] || [$iterm getNet] eq "NULL"} continue
        set nets [list [$iterm getNet]]
        for {set step 0} {$step < 4 && [llength $nets]} {incr step} {
            set next {}
            foreach net $nets {
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} continue
                    set clock [$cell findITerm CLK]
                    if {$clock ne "NULL" && ![[$cell getMaster] isBlock]} {
                        lappend registers $cell
                    } elseif {[regexp {_buf_} [[$cell getMaster] getName]]} {
                        set far [expr {[$other isInputSignal] ? [$cell findITerm X] : [$cell findITerm A]}]
                        if {[$far getNet] ne "NULL"} {
                            lappend next [$far getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $registers]
}

# Collect the leaves fed straight from a clock port
set leaves {}
foreach net [$block getNets] {
    set has_register 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
            set has_register 1
            break
        }
    }
    if {!$has_register} continue
    set source [clock_source $net]
    if {[llength $source] && [lindex $source 1] % 2 == 0} {
        dict set leaves [$net getName] [lindex $source 0]
    }
}
# Hang each SRAM clock pin on a leaf
# The leaf that clocks most of the port's registers near the pin wins, if it is
# fed by the right port without a gate or an inversion and has room under the
# fanout limit. Otherwise the nearest such leaf of the same clock is taken.
# Registers over 150 um from the pin, such as the read address shared by all
# banks, are left out, because they would stretch the leaf across the column.
set reach [expr {150 * [$block getDbUnitsPerMicron]}]
set shared 0
foreach entry $::sram_clock_pins {
    lassign $entry inst pin port
    set votes {}
    lassign [box_centre [$inst findITerm $pin]] x y
    foreach register [port_registers $inst [string index $pin 0]] {
        lassign [box_centre $register] rx ry
        if {abs($rx - $x) + abs($ry - $y) > $reach} continue
        set net [[$register findITerm CLK] getNet]
        if {$net ne "NULL" && [dict exists $leaves [$net getName]] && [dict get $leaves [$net getName]] eq $port} {
            dict incr votes [$net getName]
        }
    }
    set chosen ""
    set how "with its registers"
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $votes] {
        if {[sink_count [$block findNet $name]] < $max_fanout} {
            set chosen $name
            incr shared
            break
        }
    }
    if {$chosen eq ""} {
        set best ""
        dict for {name source} $leaves {
            if {$source ne $port} continue
            set net [$block findNet $name]
            if {[sink_count $net] >= $max_fanout} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [box_centre [$iterm getInst]] dx dy
                    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $name]
                    }
                }
            }
        }
        if {$best eq ""} {
            error "cts: no leaf of $port has room for [$inst getName]/$pin"
        }
        set chosen [lindex $best 1]
        set how "nearest with room"
    }
    [$inst findITerm $pin] connect [$block findNet $chosen]
    puts "cts: [$inst getName]/$pin on $chosen ($how), [dict size $votes] leaves among its registers"

    # Drive the SRAM pin's longer wire with the strongest leaf buffer
    # A small leaf buffer that took an SRAM pin 360 um away slewed at 175 ps at
    # the typical corner, over sign-off's 150 ps.
    foreach iterm [[$block findNet $chosen] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        }
    }
}
puts "cts: $shared of [llength $::sram_clock_pins] SRAM clock pins share a leaf with their registers"

# Read the constraints against the built tree
# Port budgets count from the mean arrival at the registers, which exists only
# now. SDC_FILE is unset in this step, so the path comes under a name of its own.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
read_constraints

# Balance clk_lite and clk_readout to clk_sample
# Paths between clk_lite and clk_sample are timed as synchronous, and in shift
# mode the tester drives all three clocks from one edge, so that the readout
# pointers into the sample synchronizers have a hold check. Both trees are
# smaller than the sample tree and end earlier. Buffers at their roots delay each
# until its mean latency at the slow corner is within 50 ps of the sample
# tree's. The mean comes from the helper that the constraints source for the
# port budgets.
set balanced 0
if {![info exists ::env(CLOCK_ARRIVAL_TARGETS)] || $::env(CLOCK_ARRIVAL_TARGETS) eq ""} {
    foreach clock {clk_lite clk_readout} {
        for {set added 0} {$added < 12} {incr added} {
            set lag [expr {[mean_clock_arrival clk_sample slow] - [mean_clock_arrival $clock slow]}]
            puts [format "cts: %s leads clk_sample by %.3f ns" $clock $lag]
            if {$lag < 0.05} break
            insert_buffer -buffer_cell sg13g2_buf_8 -net $clock -buffer_name ${clock}_delay -net_name ${clock}_delayed
            estimate_parasitics -placement
            incr balanced
        }
    }
}

# Pad each root to its target arrival
# A layout that replaces another on the chip keeps that layout's mean clock
# arrival. CLOCK_ARRIVAL_TARGETS gives, for each clock, the mean arrival to aim
# at in the tree's own estimate at the slow corner; the estimate at the fast
# corner in this session is no guide (it read the sample tree 0.07 ns later
# than sign-off did). Buffers go in at the root, so that every register of the
# clock moves by the same time and no skew is added. A root buffer of
# sg13g2_buf_16 moves the mean by about 85 to 95 ps, and other sizes little
# differently, so the last step is one buffer or a pair of inverters, whichever
# lands nearest the target.
proc root_delays {clock} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match ${clock}_delay* [$inst getName]]} continue
        set inst
    }
}
proc remove_root_delay {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
proc arrival_miss {clock target} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock slow]
    list [expr {abs($mean - $target)}] $mean
}
# Put cells in series at the root, the last of them nearest the port
# A pair of inverters is put in by hand, since insert_buffer takes buffers.
proc add_root_delay {clock cells} {
    set block [ord::get_db_block]
    set before [root_delays $clock]
    if {[llength $cells] == 1} {
        insert_buffer -buffer_cell [lindex $cells 0] -net $clock -buffer_name ${clock}_delay -net_name ${clock}_delayed
    } else {
        set net [$block findNet $clock]
        set loads [lmap iterm [$net getITerms] {set iterm}]
        lassign [box_centre [[lindex $loads 0] getInst]] x y
        set driven $net
        foreach cell $cells {
            set count [llength [root_delays $clock]]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${clock}_delay_pair_$count]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set next [odb::dbNet_create $block ${clock}_delayed_pair_$count]
            $next setSigType CLOCK
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $driven
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect $next
                }
            }
            set driven $next
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $driven
        }
    }
    set added {}
    foreach buffer [root_delays $clock] {
        if {[lsearch -exact $before $buffer] < 0} {
            lappend added $buffer
        }
    }
    if {[llength $added] != [llength $cells]} {
        error "cts: [llength $added] of [llength $cells] root cells were added to $clock"
    }
    return $added
}
# The last step's choices: one buffer, or a pair of inverters for about half
# a buffer's delay
set root_choices {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
    {sg13g2_inv_16 sg13g2_inv_16} {sg13g2_inv_8 sg13g2_inv_8} {sg13g2_inv_4 sg13g2_inv_8}}
if {[info exists ::env(CLOCK_ARRIVAL_TARGETS)] && $::env(CLOCK_ARRIVAL_TARGETS) ne ""} {
    if {[llength $::env(CLOCK_ARRIVAL_TARGETS)] % 2} {
        error "cts: CLOCK_ARRIVAL_TARGETS wants a clock and a target for each clock"
    }
    foreach {clock target} $::env(CLOCK_ARRIVAL_TARGETS) {
        lassign [arrival_miss $clock $target] miss mean
        puts [format "cts: %s arrives at %.3f ns, target %.3f ns" $clock $mean $target]
        # Whole buffers while the clock stays early
        for {set added 0} {$added < 12} {incr added} {
            set buffer [add_root_delay $clock sg13g2_buf_16]
            lassign [arrival_miss $clock $target] padded_miss padded
            if {$padded > $target} {
                remove_root_delay [lindex $buffer 0]
                break
            }
            set miss $padded_miss
            puts [format "cts: %s arrives at %.3f ns with a root buffer more" $clock $padded]
            incr balanced
        }
        # The last step: the choice that lands nearest, or none
        set best [list $miss "" {}]
        foreach cells $root_choices {
            set added [add_root_delay $clock $cells]
            lassign [arrival_miss $clock $target] padded_miss padded
            foreach buffer $added {
                remove_root_delay $buffer
            }
            if {$padded_miss < [lindex $best 0]} {
                set best [list $padded_miss $cells $padded]
            }
        }
        lassign $best miss cell padded
        if {$cell ne ""} {
            add_root_delay $clock $cell
            incr balanced
            puts [format "cts: %s arrives at %.3f ns with %s last at the root" $clock $padded [join $cell " and "]]
        }
        estimate_parasitics -placement
        puts [format "cts: %s misses its target by %.1f ps" $clock [expr {$miss * 1000}]]
    }
}
if {$balanced} {
    read_constraints
}

# Repair setup and hold
repair_timing_helper

# Spread the hold buffers
# On the updated kit the SRAMs' data and mask hold at the slow corner is met by
# chains of plain buffers, which crowded the state table's pin strip to over
# 70%. With HOLD_CELL_PADDING set, each hold buffer keeps that many sites free
# on either side while it is legalized.
if {[info exists ::env(HOLD_CELL_PADDING)] && $::env(HOLD_CELL_PADDING) ne ""} {
    set hold_cells [get_cells -quiet hold*]
    if {[llength $hold_cells]} {
        set_placement_padding -instances $hold_cells -left $::env(HOLD_CELL_PADDING) -right $::env(HOLD_CELL_PADDING)
    }
}
# Spread the clock buffers
# With CLOCK_CELL_PADDING set, each clock tree buffer keeps that many sites
# free on either side while it is legalized. The derivative's tree puts the
# root buffers of the pattern registers' gated clocks beside their gates, and
# with them a 50 um bin held 70.7%.
if {[info exists ::env(CLOCK_CELL_PADDING)] && $::env(CLOCK_CELL_PADDING) ne ""} {
    set clock_cells [get_cells -quiet clkbuf_*]
    if {[llength $clock_cells]} {
        set_placement_padding -instances $clock_cells -left $::env(CLOCK_CELL_PADDING) -right $::env(CLOCK_CELL_PADDING)
    }
    puts "cts: [llength $clock_cells] clock buffers padded by $::env(CLOCK_CELL_PADDING) sites"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
