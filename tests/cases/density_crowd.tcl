# Density check bad input
# Applied to a good placed design, so that the density check must fail: about
# 5,000 um2 of cells, two 50 um bins' worth, are stacked on one free spot.

set block [ord::get_db_block]

# Find a spot outside every macro and blockage
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocked [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox]
}
set spot ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set clear 1
    foreach outline $blocked {
        if {[$box xMax] > [$outline xMin] - 60000 && [$box xMin] < [$outline xMax] + 60000
            && [$box yMax] > [$outline yMin] - 60000 && [$box yMin] < [$outline yMax] + 60000} {
            set clear 0
            break
        }
    }
    if {$clear} {
        set spot [list [$box xMin] [$box yMin]]
        break
    }
}
if {$spot eq ""} {
    error "density_crowd: no free spot found"
}

# Stack cells on it
set dbu [$block getDbUnitsPerMicron]
set moved 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} continue
    $inst setLocation {*}$spot
    set moved [expr {$moved + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$moved >= 5000.0} break
}
puts [format "density_crowd: stacked %.0f um2 of cells at (%.0f, %.0f) um" $moved \
    [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}]]
