# Derivative floorplan geometry

# Take the grade's procedures, halo and scan twins
# Only the procedures and the settings named plan_* that the grade's plan gives
# are used here. Its plan_geometry encodes the grade's two columns of four and
# is never called for the derivative.
source [file join [file dirname [info script]] .. scripts plan.tcl]

# Sizes in microns
set ::deep_bank_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set ::deep_table_master $::plan_table_master
set ::deep_columns 4
set ::deep_pin_channel 120.0
# Gaps west of columns 0 to 3, from the nets that cross each half gap in
# layout deep-2 with a tenth of the tracks to spare
set ::deep_column_gaps {55.0 68.0 80.0 62.0}
set ::deep_mouth 50.0
set ::deep_channel_segments 7
set ::deep_pin_inset 20.0
set ::deep_min_spine 400.0
# The sample domain fills the south-west corner in regions, in the order of
# its data flow: the state table's registers in segments along its pins, the
# thread pipeline with the register file up the spine from the table, and the
# event logic in the south band east of the spine and the table, under the
# sample pins. The window queue and status take the north band beside the top
# of the spine, which stays free for the trigger route and the FIFO. The
# figures reach from the core's west and south edges. With their tie cells
# the regions are filled to 47% to 58%.
set ::deep_table_strip 80.0
set ::deep_table_segments 6
set ::deep_copy_segments 5
set ::deep_thread_north 1400.0
set ::deep_queue_east 1000.0
set ::deep_event_east 2040.0
# Rows kept free along the south and west edges for the port buffers, which
# are made after the regions and cannot stand inside one
set ::deep_port_rows 4

# Compute the plan
proc deep_plan_geometry {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set llx [plan_micron [$core xMin]]
    set lly [plan_micron [$core yMin]]
    set urx [plan_micron [$core xMax]]
    set ury [plan_micron [$core yMax]]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [plan_micron [$site getWidth]]
    set row_height [plan_micron [$site getHeight]]

    set db [ord::get_db]
    set bank [$db findMaster $::deep_bank_master]
    set table [$db findMaster $::deep_table_master]
    if {$bank eq "NULL" || $table eq "NULL"} {
        error "plan: no layout view of $::deep_bank_master or $::deep_table_master"
    }
    set bank_width [plan_micron [$bank getWidth]]
    set bank_height [plan_micron [$bank getHeight]]
    set table_width [plan_micron [$table getWidth]]
    set table_height [plan_micron [$table getHeight]]

    # Stand the columns against the east edge, a gap west of each
    if {[llength $::deep_column_gaps] != $::deep_columns} {
        error "plan: [llength $::deep_column_gaps] gap widths for $::deep_columns columns"
    }
    set columns {}
    set x [expr {$urx - $bank_width}]
    for {set index [expr {$::deep_columns - 1}]} {$index >= 0} {incr index -1} {
        set x [plan_snap $x $llx $site_width]
        set columns [linsert $columns 0 $x]
        set x [expr {$x - [lindex $::deep_column_gaps $index] - $bank_width}]
    }
    set spine_east [plan_snap [expr {[lindex $columns 0] - [lindex $::deep_column_gaps 0]}] $llx $site_width]
    if {$spine_east - $llx < $::deep_min_spine} {
        error "plan: the columns leave a spine of [expr {$spine_east - $llx}] um"
    }
    set gaps {}
    set west $spine_east
    foreach x $columns {
        lappend gaps [list $west $x]
        set west [expr {$x + $bank_width}]
    }

    # Centre one facing pair in the height of the core
    set pair_height [expr {2 * $bank_height + $::deep_pin_channel}]
    if {$pair_height > $ury - $lly} {
        error "plan: a pair needs $pair_height um, the core is [expr {$ury - $lly}] um tall"
    }
    set lower [plan_snap [expr {$lly + ($ury - $lly - $pair_height) / 2}] $lly $row_height]
    set upper [plan_snap [expr {$lower + $bank_height + $::deep_pin_channel + $row_height - 1e-3}] $lly $row_height]
    set pair_top [expr {$upper + $bank_height}]

    # Put the state table in the south-west corner, pins up
    set table_x $llx
    set table_y $lly
    set table_top [expr {$table_y + $table_height}]

    # Give the sample domain the south-west corner
    set port_strip [expr {$::deep_port_rows * $row_height}]
    set region_west [expr {$llx + $port_strip}]
    set region_south [expr {$lly + $port_strip}]
    set table_east [expr {$table_x + $table_width + $::plan_halo}]
    set strip_top [plan_snap [expr {$table_top + $::plan_halo + $::deep_table_strip}] $lly $row_height]
    set thread_north [plan_snap [expr {$lly + $::deep_thread_north}] $lly $row_height]
    set queue_east [plan_snap [expr {$llx + $::deep_queue_east}] $llx $site_width]
    set event_east [plan_snap [expr {$llx + $::deep_event_east}] $llx $site_width]
    set table_boxes {}
    set segment [expr {($table_east - $region_west) / $::deep_table_segments}]
    for {set index 0} {$index < $::deep_table_segments} {incr index} {
        set x0 [plan_snap [expr {$region_west + $index * $segment}] $llx $site_width]
        set x1 [expr {$index == $::deep_table_segments - 1 ? $table_east
            : [plan_snap [expr {$region_west + ($index + 1) * $segment}] $llx $site_width]}]
        lappend table_boxes [list $x0 [expr {$table_top + $::plan_halo}] $x1 $strip_top]
    }
    set thread_boxes [list [list $region_west $strip_top $spine_east $thread_north]]
    set queue_boxes [list [list $spine_east [expr {$pair_top + $::plan_halo}] $queue_east [expr {$ury - $port_strip}]]]
    set event_boxes [list [list $spine_east $strip_top $table_east $lower] \
        [list $table_east $region_south $event_east $lower]]

    # Stretch each group of pins along its edge
    set stream_west [lindex $columns 0]
    set stream_east [expr {[lindex $columns end] + $bank_width}]
    set west_low [expr {$table_top + $::plan_halo + $::deep_pin_inset}]

    return [dict create core [list $llx $lly $urx $ury] site_width $site_width row_height $row_height \
        bank_size [list $bank_width $bank_height] table_size [list $table_width $table_height] \
        columns $columns gaps $gaps rows [list [list $lower MX] [list $upper R0]] \
        pair [list $lower $pair_top] channel [list [expr {$lower + $bank_height}] $upper] \
        spine [list $llx $spine_east] south_band [list $lly $lower] north_band [list $pair_top $ury] \
        table [list $table_x $table_y MX] \
        table_boxes $table_boxes thread_boxes $thread_boxes queue_boxes $queue_boxes event_boxes $event_boxes \
        sample_pins [list [expr {$table_east + $::deep_pin_inset}] [expr {$event_east - $::deep_pin_inset}]] \
        trigger_pins [list [expr {$llx + $::deep_pin_inset}] [expr {$spine_east - $::deep_pin_inset}]] \
        stream_pins [list [expr {$stream_west + $::deep_pin_inset}] [expr {$stream_east - $::deep_pin_inset}]] \
        west_pins [list $west_low [expr {$ury - $::deep_pin_inset}]]]
}
