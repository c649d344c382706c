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
puts [format "place: worst setup slack %.3f ns before repair" [sta::worst_slack_cmd max]]
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts [format "place: worst setup slack %.3f ns after repair" [sta::worst_slack_cmd max]]
