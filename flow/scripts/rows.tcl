# Placement rows
# Rows stop at the macros' keep-out, so no rail segment is left under it. A
# short rail there would reach no strap, and the macro grids take the first
# microns beside each SRAM.

source [file join [file dirname [info script]] plan.tcl]
cut_rows -halo_width_x $::plan_halo -halo_width_y $::plan_halo

# Clear the gap between the two bank pairs
# Metal2 and Metal4 are blocked over the banks on both sides, so a cell in the
# gap reaches either pin channel only around a bank. A clock buffer placed there
# fed both channels through 4.8 mm of wire and broke the clock slew limit.
set plan [plan_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $plan bank_size] bank_width bank_height
set gap_low [expr {round(([lindex [dict get $plan rows] 1 0] + $bank_height) * $dbu)}]
set gap_high [expr {round([lindex [dict get $plan rows] 2 0] * $dbu)}]
set column_west [expr {round(([lindex [dict get $plan columns] 0] - $::plan_halo) * $dbu)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $gap_low && [$box yMax] <= $gap_high && [$box xMin] >= $column_west} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "rows: $removed rows cleared from the gap between the bank pairs"
