# Derivative, before global placement

set scripts [file join [file dirname [info script]] .. scripts]

# Move the gates' scan enables onto scan_en
set gate_scan_enable [expr {[info exists ::env(GATE_SCAN_ENABLE)] && $::env(GATE_SCAN_ENABLE) eq "1"}]
if {$gate_scan_enable} { source [file join $scripts gate_scan_enable.tcl] }

# Build the fanout trees from the first placement
# The trees come before the groups here, so that the sample domain's group
# can take the tree buffers that drive its cells.
set ::tree_rebuild 0
source [file join $scripts fanout_trees.tcl]

# Hold the channels' registers and the sample domain in place
source [file join [file dirname [info script]] groups.tcl]
