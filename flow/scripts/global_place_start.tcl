# Before global placement
source [file join [file dirname [info script]] groups.tcl]
set ::tree_rebuild 0
source [file join [file dirname [info script]] fanout_trees.tcl]
