# Floorplan check bad input
# Applied to a good placed design, so that the floorplan check must fail: the
# lowest bank of the west column is turned pins-down, a sample pin moves to the
# west edge on Metal4, the state table loses its keep-out, and one cell's ground
# pin comes off its net.

set block [ord::get_db_block]

# Turn the lowest bank
set lowest ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
    if {$lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin]
        || ([[$inst getBBox] yMin] == [[$lowest getBBox] yMin] && [[$inst getBBox] xMin] < [[$lowest getBBox] xMin])} {
        set lowest $inst
    }
}
$lowest setPlacementStatus PLACED
$lowest setOrient R0
$lowest setPlacementStatus LOCKED

# Move a sample pin
set bpin [lindex [[$block findBTerm {smp_data[0]}] getBPins] 0]
$bpin setPlacementStatus PLACED
foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
}
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer Metal4] 0 20000 400 20400
$bpin setPlacementStatus LOCKED

# Drop the state table's keep-out
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"
            && [$box xMin] < [[$inst getBBox] xMin] && [$box xMax] > [[$inst getBBox] xMax]
            && [$box yMin] < [[$inst getBBox] yMin] && [$box yMax] > [[$inst getBBox] yMax] && ![$blockage isSoft]} {
            odb::dbBlockage_destroy $blockage
        }
    }
}

# Take one cell off ground
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
            $iterm disconnect
            break
        }
    }
    break
}
