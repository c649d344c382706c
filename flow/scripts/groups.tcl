# Placement groups
# Each pin channel of the history columns gets a region that holds the
# registers of its four banks and the first stage of the read select that takes
# their read data. Left free, the placer pulls that select, and with it the
# read-address registers, across the SRAMs into the other channel, and the
# wires then have to go round the columns.

source [file join [file dirname [info script]] plan.tcl]
set plan [plan_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $plan core] core_llx core_lly core_urx core_ury
lassign [dict get $plan bank_size] bank_width bank_height
lassign [dict get $plan columns] west_x east_x
set rows [dict get $plan rows]

# Find each channel's box
# Channel 0 lies between the two southern rows of SRAMs, channel 1 between the
# two northern ones. The box reaches west past the columns into the channel's
# mouth, where the read data turn north.
set channel_boxes {}
foreach {lower upper} {0 1 2 3} {
    set low [expr {[lindex $rows $lower 0] + $bank_height}]
    set high [lindex $rows $upper 0]
    set west [expr {$west_x - $::plan_mouth}]
    lappend channel_boxes [list $west $low $core_urx $high]
}

# Name a bank's channel
# Banks 0 to 3 fill the west column from the south and 4 to 7 the east one.
proc bank_channel {name} {
    if {![regexp {^history\\?\[(\d+)\\?\]\.bank\.} $name -> bank]} {
        return -1
    }
    expr {($bank % 4) / 2}
}

# Collect the banks' registers and the loads of their read data
set members [lrepeat [llength $channel_boxes] {}]
set read_loads [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set channel [bank_channel [$inst getName]]
    if {$channel < 0} continue
    lset members $channel [concat [lindex $members $channel] [list $inst]]
    if {![string match {*read_data*} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            dict lappend read_loads [[$load getInst] getName] $channel
        }
    }
}

# Add the select cells that read one channel only
set shared 0
set selects 0
dict for {name channels} $read_loads {
    set inst [$block findInst $name]
    if {[bank_channel $name] >= 0 || [[$inst getMaster] isBlock]} continue
    set channels [lsort -unique $channels]
    if {[llength $channels] != 1} {
        incr shared
        continue
    }
    lset members $channels [concat [lindex $members $channels] [list $inst]]
    incr selects
}

# Make the regions
set index 0
foreach box $channel_boxes insts $members {
    set region [odb::dbRegion_create $block channel_$index]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region channel_$index]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "groups: channel %d holds %d cells in %.0f,%.0f %.0f,%.0f um" $index [llength $insts] {*}$box]
    incr index
}
puts "groups: $selects read select cells placed with their channel, $shared reading both channels left free"
