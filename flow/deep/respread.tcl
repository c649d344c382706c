# Looser regions for the derivative's second spread
# Global placement packs the cells of the event and queue regions against the
# regions' walls, where a 50 um bin held up to 91% after placement. Before
# the second, incremental spread (global_place_done.tcl) the event region
# reaches east along the south band to the fourth column, the queue region
# east along the north band to the second column and the thread region north
# up the spine to the pin strip, so that the cells spread away from the walls
# and still keep to the bands of the plan. The bank regions and the table
# segments keep their boxes.

source [file join [file dirname [info script]] plan.tcl]
set plan [deep_plan_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc loosen_region {name boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set group [$block findGroup channel_$name]
    if {$group eq "NULL"} {
        error "respread: no group channel_$name"
    }
    set insts [$group getInsts]
    odb::dbGroup_destroy $group
    set region [$block findRegion channel_$name]
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
    set region [odb::dbRegion_create $block channel_$name]
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    }
    set group [odb::dbGroup_create $region channel_$name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "respread: %s region of %d cells loosened to %s" $name [llength $insts] $boxes]
}

set gaps [dict get $plan gaps]
lassign [dict get $plan event_boxes] west_box east_box
lassign $east_box x0 y0 x1 y1
set event_east [lindex [lindex $gaps 3] 1]
loosen_region event [list $west_box [list $x0 $y0 [expr {max($x1, $event_east)}] $y1]]
lassign [lindex [dict get $plan thread_boxes] 0] x0 y0 x1 y1
set port_strip [expr {$::deep_port_rows * [dict get $plan row_height]}]
set thread_north [expr {[lindex [dict get $plan core] 3] - $port_strip}]
loosen_region thread [list [list $x0 $y0 $x1 [expr {max($y1, $thread_north)}]]]
lassign [lindex [dict get $plan queue_boxes] 0] x0 y0 x1 y1
set queue_east [lindex [lindex $gaps 1] 1]
loosen_region queue [list [list $x0 $y0 [expr {max($x1, $queue_east)}] $y1]]
