# Derivative floorplan check bad input

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn the upper bank of the first column pins up, in its place
set bank [$block findInst {history[1].bank.memory}]
if {$bank eq "NULL"} {
    error "bad case: no bank history\[1\].bank.memory"
}
set box [$bank getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set y1 [$box yMax]
puts "bad case: [$bank getName] turned from [$bank getOrient] to MX"
$bank setPlacementStatus PLACED
$bank setOrient MX
set box [$bank getBBox]
$bank setLocation [expr {[lindex [$bank getLocation] 0] + $x0 - [$box xMin]}] [expr {[lindex [$bank getLocation] 1] + $y0 - [$box yMin]}]
$bank setPlacementStatus LOCKED
set box [$bank getBBox]
if {[$box yMin] != $y0 || [$box yMax] != $y1} {
    error "bad case: the turned bank moved"
}

# Move a stream pin over the spine
set bpin [lindex [[$block findBTerm {m_axis_tdata[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [$box getTechLayer]
set top [[$block getDieArea] yMax]
$bpin setPlacementStatus PLACED
foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
}
set x [expr {200 * $dbu}]
odb::dbBox_create $bpin $layer $x [expr {$top - $height}] [expr {$x + $width}] $top
$bpin setPlacementStatus LOCKED
puts "bad case: m_axis_tdata\[0\] moved to 200 um on the north edge"

# Move a write register of the east pair into the south band
set register ""
foreach inst [$block getInsts] {
    if {[string match {history?\[6?\].bank.write_data?\[0?\]*} [$inst getName]]} {
        set register $inst
    }
}
if {$register eq ""} {
    error "bad case: no write data register of bank 6"
}
$register setLocation [expr {3000 * $dbu}] [expr {100 * $dbu}]
puts "bad case: [$register getName] moved to 3000,100 um"
