# Derivative macro placement

source [file join [file dirname [info script]] plan.tcl]
set plan [deep_plan_geometry]
set block [ord::get_db_block]

# Place the history banks
# Column j holds banks 2j and 2j + 1. The lower bank is flipped (MX) so that
# its pins face up, the upper one is not (R0), and both face the pin channel.
set banks [plan_instances $::deep_bank_master]
if {[llength $banks] != 2 * $::deep_columns} {
    error "macros: [llength $banks] history banks found, [expr {2 * $::deep_columns}] expected"
}
set index 0
foreach inst $banks {
    set x [lindex [dict get $plan columns] [expr {$index / 2}]]
    lassign [lindex [dict get $plan rows] [expr {$index % 2}]] y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    puts [format "macros: %s at %.2f %.2f %s" [$inst getName] $x $y $orient]
    incr index
}

# Place the state table
# It fills the south-west corner with its pins up, towards the thread pipeline
# above it, and leaves the south edge east of it to the sample pins.
set tables [plan_instances $::deep_table_master]
if {[llength $tables] != 1} {
    error "macros: [llength $tables] state tables found, 1 expected"
}
lassign [dict get $plan table] x y orient
set inst [lindex $tables 0]
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
$inst setPlacementStatus LOCKED
puts [format "macros: %s at %.2f %.2f %s" [$inst getName] $x $y $orient]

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
# The gap west of each column carries its pair's write data north beside the
# lower bank and its read data north beside the upper bank. Soft blockages
# leave room for the buffers that repair puts there.
lassign [dict get $plan pair] pair_low pair_high
foreach gap [dict get $plan gaps] {
    lassign $gap west east
    set blockage [odb::dbBlockage_create $block {*}[lmap value [list $west $pair_low $east $pair_high] {
        expr {round($value * $dbu)}
    }]]
    $blockage setSoft
    puts [format "macros: gap %.2f to %.2f um kept free of logic" $west $east]
}
