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
# A row that reaches into the gap goes whole, also its part in the passage
# beside the state table, which carries wires only.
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
    if {[$box yMin] >= $gap_low && [$box yMax] <= $gap_high && [$box xMax] > $column_west} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "rows: $removed rows cleared from the gap between the bank pairs"

# Clear the strips beyond the columns
# North of the top pair and south of the bottom one, the SRAMs block Metal2 and
# Metal4 between a cell and its pin channel, and the die edge closes the way
# round. The placer, which sees only wire length, put read selects there and
# their wires went round the whole column. Rows that reach into a strip keep
# their part west of the columns.
set column_low [expr {round(([lindex [dict get $plan rows] 0 0] - $::plan_halo) * $dbu)}]
set column_high [expr {round(([lindex [dict get $plan rows] 3 0] + $bank_height + $::plan_halo) * $dbu)}]
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $column_west || ([$box yMin] >= $column_low && [$box yMax] <= $column_high)} continue
    set site [$row getSite]
    set sites [expr {($column_west - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
    }
    incr trimmed
}
puts "rows: $trimmed rows cut back to the spine beyond the columns"
