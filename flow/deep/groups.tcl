# Derivative placement groups

source [file join [file dirname [info script]] plan.tcl]
set plan [deep_plan_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $plan bank_size] bank_width bank_height
lassign [dict get $plan channel] channel_low channel_high

# Make a region and its group
# Returns the cell area and the room that the keep-outs leave. The names
# start with channel_, because the step after global placement releases the
# groups of that name, so that no fence is left for the clock tree and repair.
proc make_region {name boxes insts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block channel_$name]
    set room 0.0
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
        lassign $box x0 y0 x1 y1
        set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} continue
            set keepout [$blockage getBBox]
            set width [expr {min($x1, [plan_micron [$keepout xMax]]) - max($x0, [plan_micron [$keepout xMin]])}]
            set height [expr {min($y1, [plan_micron [$keepout yMax]]) - max($y0, [plan_micron [$keepout yMin]])}]
            if {$width > 0 && $height > 0} {
                set room [expr {$room - $width * $height}]
            }
        }
    }
    set group [odb::dbGroup_create $region channel_$name]
    set area 0.0
    foreach inst $insts {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [plan_micron [$master getWidth]] * [plan_micron [$master getHeight]]}]
    }
    list $area $room
}

# Find the macro pin that a cell connects to
# Returns its x in microns, or an empty string. The clock pins are passed
# over, since every register on the same clock net shares them.
proc macro_pin_x {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach pin [$net getITerms] {
            if {[[[$pin getInst] getMaster] isBlock] && ![string match *_CLK [[$pin getMTerm] getName]]} {
                return [plan_micron [lindex [$pin getAvgXY] 1]]
            }
        }
    }
    return ""
}

# Cut a box into segments along x and pick one by x
proc segment_boxes {box count} {
    lassign $box x0 y0 x1 y1
    set width [expr {($x1 - $x0) / $count}]
    set boxes {}
    for {set index 0} {$index < $count} {incr index} {
        set east [expr {$index == $count - 1 ? $x1 : $x0 + ($index + 1) * $width}]
        lappend boxes [list [expr {$x0 + $index * $width}] $y0 $east $y1]
    }
    return $boxes
}
proc segment_of {boxes x} {
    set index 0
    foreach box $boxes {
        if {$x < [lindex $box 2]} {
            return $index
        }
        incr index
    }
    expr {[llength $boxes] - 1}
}

# Name a cell's bank
proc bank_index {name} {
    if {![regexp {^history\\?\[(\d+)\\?\]\.bank\.} $name -> bank]} {
        return -1
    }
    return $bank
}

# Collect the banks' registers and the loads of their read data
set read_loads [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set bank [bank_index [$inst getName]]
    if {$bank < 0} continue
    lappend bank_cells($bank) $inst
    set pin_x [macro_pin_x $inst]
    if {![string match {*read_data*} [$inst getName]] || $pin_x eq ""} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            dict lappend read_loads [[$load getInst] getName] [list $bank $pin_x]
        }
    }
}

# Add the select cells that read one bank only
# The stream takes channels c and c + 4 in one beat, which stand in columns two
# apart, so a cell that reads both is left free between them.
set shared 0
set selects 0
dict for {name sources} $read_loads {
    set inst [$block findInst $name]
    if {[bank_index $name] >= 0 || [[$inst getMaster] isBlock]} continue
    set banks [lsort -unique [lmap source $sources { lindex $source 0 }]]
    if {[llength $banks] != 1} {
        incr shared
        continue
    }
    lappend bank_cells($banks) $inst
    set select_x($inst) [lindex $sources 0 1]
    incr selects
}

# Hold each bank's registers over its own pins
# Each channel is split in two along its length, the lower bank's half
# beside its pins and the upper bank's beside its own, and each half into
# segments. A register goes to the segment of its SRAM pin and a select cell
# to that of the capture register it reads, because the deep banks' read at
# the slow corner leaves the capture register about 1.4 ns of wire, and the
# mouth of the channel, where the read data turn north, lies up to 735 um
# away. The west segment reaches into the gap beside the column.
set middle [expr {($channel_low + $channel_high) / 2}]
foreach bank [lsort -integer [array names bank_cells]] {
    set x [lindex [dict get $plan columns] [expr {$bank / 2}]]
    if {$bank % 2} {
        set half [list [expr {$x - $::deep_mouth}] $middle [expr {$x + $bank_width}] $channel_high]
    } else {
        set half [list [expr {$x - $::deep_mouth}] $channel_low [expr {$x + $bank_width}] $middle]
    }
    set boxes [segment_boxes $half $::deep_channel_segments]
    set segments [lrepeat [llength $boxes] {}]
    foreach inst $bank_cells($bank) {
        if {[info exists select_x($inst)]} {
            set pin_x $select_x($inst)
        } else {
            set pin_x [macro_pin_x $inst]
        }
        if {$pin_x eq ""} {
            set pin_x [expr {$x + $bank_width / 2}]
        }
        set index [segment_of $boxes $pin_x]
        lset segments $index [concat [lindex $segments $index] [list $inst]]
    }
    set fullest 0.0
    set index 0
    foreach box $boxes insts $segments {
        lassign [make_region bank_${bank}_$index [list $box] $insts] area room
        set fullest [expr {max($fullest, 100.0 * $area / $room)}]
        incr index
    }
    puts [format "groups: bank %d holds %d cells in %d segments of %.0f um along its pins, up to %.0f%% full" \
        $bank [llength $bank_cells($bank)] [llength $boxes] [expr {[lindex $boxes 0 2] - [lindex $boxes 0 0]}] $fullest]
}
puts "groups: $selects read select cells placed with their bank, $shared reading two channels left free"

# Name each cell's part of the sample domain
# Named cells go by their module. The register file goes with the thread
# pipeline, since its thread settings make up most of it, but its channel
# settings and pattern registers go with the event logic that reads them. The
# sample reset synchronizer stands with the event logic, nearest the middle
# of its reset tree. The window manager's position synchronizer stands with
# the window queue in the north band, because left free its first stages
# followed their source into the south band, about 1 mm from their second
# stages. Cells of other modules are named too, so that they keep their own
# logic.
proc cell_part {name} {
    set bracket {(\\?\[|\.)}
    if {[regexp {^state_table\.} $name]} {
        return table
    } elseif {[regexp {^axil_regs\.(channels|patterns)} $name]
        || [regexp "^(sample_input|event_gen|event_gate|event_line|cond_select|match_reduce|sample_reset_sync)$bracket" $name]} {
        return event
    } elseif {[regexp "^(thread_issue|thread_step|thread_bank|pipeline_gate|axil_regs)$bracket" $name]} {
        return thread
    } elseif {[regexp "^(window_queue|status)$bracket" $name] || [regexp {^window_manager\.position_sync\.} $name]} {
        return queue
    } elseif {[regexp "^\[a-z_\]+$bracket" $name]} {
        return other
    }
    return ""
}

# Give every other cell the part of the nearest named cell that it drives
# Synthesis logic, tree buffers and clock gates are found by a search back
# from every named cell at once.
set queue {}
foreach inst [$block getInsts] {
    set part [cell_part [$inst getName]]
    if {$part ne ""} {
        set parts($inst) $part
        lappend queue $inst
    }
}
for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [set net [$iterm getNet]] eq "NULL"} continue
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[info exists parts($source)] || [[$source getMaster] isBlock]} continue
            set parts($source) $parts($inst)
            lappend queue $source
        }
    }
}

# Keep the register file's read-back select with the registers it reads
# The select narrows the 448 bits of channel and pattern settings to the 32
# of s_axil_rdata. Given the part of s_axil_rdata, it drew every one of those
# bits from the event logic across the south band into the spine. A cell of
# its cone whose data come from event cells only, besides the read address,
# goes with the event logic.
set cone {}
set stack {}
foreach inst [$block getInsts] {
    if {[string match {axil_regs.s_axil_rdata*} [$inst getName]]} {
        lappend stack $inst
    }
}
while {[llength $stack] > 0} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [set net [$iterm getNet]] eq "NULL"} continue
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[info exists in_cone($source)] || [[$source getMaster] isBlock]} continue
            if {[cell_part [$source getName]] ne "" || [[$source getMaster] isSequential]} continue
            set in_cone($source) 1
            lappend cone $source
            lappend stack $source
        }
    }
}

# Find the parts whose data reach each cell of the cone
proc data_parts {inst} {
    upvar 1 parts parts reach reach
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [set net [$iterm getNet]] eq "NULL"} continue
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[info exists reach($source)]} {
                set found [concat $found $reach($source)]
            } elseif {[string match {axil_regs.read_address*} [$source getName]]} {
                continue
            } elseif {[info exists parts($source)]} {
                lappend found $parts($source)
            }
        }
    }
    lsort -unique $found
}
foreach inst $cone {
    set reach($inst) {}
}
set changed 1
while {$changed} {
    set changed 0
    foreach inst $cone {
        set found [data_parts $inst]
        if {$found ne $reach($inst)} {
            set reach($inst) $found
            set changed 1
        }
    }
}
set readback 0
foreach inst $cone {
    if {$reach($inst) eq "event" && $parts($inst) ne "event"} {
        set parts($inst) event
        incr readback
    }
}
puts "groups: [llength $cone] cells select the register file's read data, $readback of them read event cells only"

# Put each table register in the segment of its SRAM pin
# The table's read takes 5.4 ns at the slow corner and leaves its capture
# registers about 0.5 ns of wire, so each stays over its own pin. The rest of
# the table's logic goes with the thread pipeline. The five copies of the
# condition fields all read the 14 pins at the table's west end. Held over
# those pins, their 70 registers packed the first two segments against their
# east wall, so each copy takes a segment of its own from the pins' one on.
set condition_width 14
set table_boxes [dict get $plan table_boxes]
foreach inst [$block getInsts] {
    if {![info exists parts($inst)] || $parts($inst) ne "table"} continue
    set pin_x [macro_pin_x $inst]
    if {$pin_x eq ""} {
        set parts($inst) thread
        continue
    }
    set segment [segment_of $table_boxes $pin_x]
    if {[regexp {^state_table\.condition_copies\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
        set segment [expr {min($segment + ($bit / $condition_width) % $::deep_copy_segments, [llength $table_boxes] - 1)}]
    }
    set parts($inst) table_$segment
}

# Hold the sample domain in the south-west corner
# Left free, the thread pipeline followed the trigger pins up the spine and
# the window queue followed the FIFO into the north band, about 1.3 mm from
# the condition selects and the event line, and the table's capture registers
# followed the selects away from the table.
set regions {}
set index 0
foreach box $table_boxes {
    lappend regions table_$index [list $box]
    incr index
}
foreach part {thread queue event} {
    lappend regions $part [dict get $plan ${part}_boxes]
}
foreach inst [$block getInsts] {
    if {[info exists parts($inst)] && ![[$inst getMaster] isBlock]} {
        lappend part_cells($parts($inst)) $inst
    }
}
foreach {part boxes} $regions {
    set insts [expr {[info exists part_cells($part)] ? $part_cells($part) : {}}]
    lassign [make_region $part $boxes $insts] area room
    puts [format "groups: %s region holds %d cells, %.0f um2 in %.0f um2, %.1f%% full" $part [llength $insts] \
        $area $room [expr {100.0 * $area / $room}]]
}
