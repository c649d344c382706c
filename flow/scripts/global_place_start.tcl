# Before global placement
set gate_scan_enable [expr {[info exists ::env(GATE_SCAN_ENABLE)] && $::env(GATE_SCAN_ENABLE) eq "1"}]
if {$gate_scan_enable} { source [file join [file dirname [info script]] gate_scan_enable.tcl] }
source [file join [file dirname [info script]] groups.tcl]
set ::tree_rebuild 0
source [file join [file dirname [info script]] fanout_trees.tcl]
