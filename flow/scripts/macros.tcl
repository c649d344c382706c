# Macro placement
# History banks stand in two columns against the east edge. In each column two
# facing pairs share a pin channel: the lower bank is flipped (MX, pins up) and
# the upper one is not (R0, pins down). Channels 0 to 3 fill the west column from
# the south, 4 to 7 the east one. The state table sits in the spine beside the
# west column with its pins facing the thread pipeline to the south.

source [file join [file dirname [info script]] plan.tcl]
set plan [plan_geometry]
set block [ord::get_db_block]

# Place the history banks
set banks [plan_instances $::plan_bank_master]
if {[llength $banks] != 8} {
    error "macros: [llength $banks] history banks found, 8 expected"
}
set index 0
foreach x [dict get $plan columns] {
    foreach row [dict get $plan rows] {
        lassign $row y orient
        set inst [lindex $banks $index]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus LOCKED
        puts [format "macros: %s at %.2f %.2f %s" [$inst getName] $x $y $orient]
        incr index
    }
}

# Place the state table
set tables [plan_instances $::plan_table_master]
if {[llength $tables] != 1} {
    error "macros: [llength $tables] state tables found, 1 expected"
}
lassign [dict get $plan table] x y orient
set inst [lindex $tables 0]
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
$inst setPlacementStatus LOCKED
puts [format "macros: %s at %.2f %.2f %s, %.0f um of spine free" [$inst getName] $x $y $orient \
    [dict get $plan free_spine]]

# Keep cells off the macro edges
# A halo gives the router room to reach the SRAM pins and the grid room for its vias.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::plan_halo * $dbu)}]
foreach inst [concat $banks $tables] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Keep logic out of the gaps
# The gap between the two pairs, the gap between the columns and the passage
# between the state table and the west column carry wires only; logic placed
# there would crowd their mouths. Soft blockages leave room for
# buffers that repair puts there.
lassign [dict get $plan core] core_llx core_lly core_urx core_ury
lassign [dict get $plan bank_size] bank_width bank_height
lassign [dict get $plan columns] west_x east_x
set gap_low [expr {[lindex [dict get $plan rows] 1 0] + $bank_height}]
set gap_high [lindex [dict get $plan rows] 2 0]
set column_low [lindex [dict get $plan rows] 0 0]
set column_high [expr {[lindex [dict get $plan rows] 3 0] + $bank_height}]
lassign [dict get $plan table] table_x table_y
lassign [dict get $plan table_size] table_width table_height
foreach box [list \
    [list $west_x $gap_low $core_urx $gap_high] \
    [list [expr {$west_x + $bank_width}] $column_low $east_x $column_high] \
    [list [expr {$table_x + $table_width}] $table_y $west_x [expr {$table_y + $table_height}]]] {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $box { expr {round($value * $dbu)} }]]
    $blockage setSoft
}
