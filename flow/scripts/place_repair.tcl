# After detailed placement
# Setup is repaired on the placement's wire estimates at the slow corner, with
# ideal clocks, as the stock flow's step after placement does, and the cells
# are legalized again. The derivative's placement is judged on this database:
# without it, its placed timing missed by up to 15% of the sample period on
# paths that the repair after the clock tree mends anyway, so that the judge
# at placement saw the fanout trees' buffers rather than the floorplan. Hold is
# left to the repair after the clock tree, where the clocks are real. The
# tree nets stay kept (TREE_KEEP_NETS), so their buffers can only be sized.

set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
puts "place: before repair"
report_worst_slack -max -digits 3
repair_timing -setup -repair_tns 100 -verbose
# The cones of logic that the repair rebuilds keep two sites free on either
# side as they are legalized: without it they filled a 50 um bin of the match
# reduction to 72.5%
set rebuilt [get_cells -quiet remap*]
if {[llength $rebuilt]} {
    set_placement_padding -instances $rebuilt -left 2 -right 2
}
puts "place: [llength $rebuilt] cells of rebuilt logic padded by 2 sites"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts "place: after repair"
report_worst_slack -max -digits 3
