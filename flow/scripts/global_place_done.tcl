# After global placement

# Spread the cells again
# With GPL_RESPREAD=1 global placement goes on from these places, timing
# driven, with the regions' boxes that RESPREAD_TCL may loosen first, so that
# the cells that the regions packed against their walls spread to the
# placement density: on the derivative's first passes the densest 50 um
# bins, at the walls of the event and queue regions, held 86 to 89% after
# routing.
if {[info exists ::env(GPL_RESPREAD)] && $::env(GPL_RESPREAD) eq "1"} {
    if {[info exists ::env(RESPREAD_TCL)] && $::env(RESPREAD_TCL) ne ""} {
        source $::env(RESPREAD_TCL)
    }
    global_placement -incremental -timing_driven -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Release the regions
# The channel regions have put their cells in place. They go before any later
# legalization, because the legalizer keeps every other cell out of a region, and
# clock, repair and hold buffers for the channels' registers were pushed out of
# the channels and over the SRAMs' far side.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
    if {[string match channel_* [$group getName]]} {
        odb::dbGroup_destroy $group
        incr released
    }
}
foreach region [$block getRegions] {
    if {[string match channel_* [$region getName]]} {
        odb::dbRegion_destroy $region
    }
}
puts "groups: $released channel groups released after global placement"

# Rebuild the fanout trees from the loads' places
set ::tree_rebuild 1
source [file join [file dirname [info script]] fanout_trees.tcl]

source [file join [file dirname [info script]] scan_stitch.tcl]

# Add spare cells where the grade asks for them
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) eq "1"} {
    source [file join [file dirname [info script]] spares.tcl]
}

# Keep the tree nets from repair
# With TREE_KEEP_NETS=1 the nets of every tree stay untouchable to the end, so
# that repair can size the tree buffers but not string new buffers into the
# nets: timing repair after the clock tree had turned the trees into chains up
# to 24 deep. The chains are stitched first, since they take pins off the trees.
# A net of more than eight loads, such as the inverted part of an enable too
# small for a tree of its own, stays free, so that repair keeps the fanout limit.
# With TREE_KEEP_SPAN set, a net whose pins span more than that many microns
# (half perimeter) stays free too, so that repair can put repeaters on its
# wire: on the derivative's die the upper levels of a tree span up to 2.9 mm,
# and one such net reached 1.71 ns of slew at sign-off against 1.5.
if {[info exists ::env(TREE_KEEP_NETS)] && $::env(TREE_KEEP_NETS) eq "1"} {
    set kept 0
    set free 0
    set long 0
    set span_limit [expr {[info exists ::env(TREE_KEEP_SPAN)] && $::env(TREE_KEEP_SPAN) ne "" ? $::env(TREE_KEEP_SPAN) : -1}]
    set span_dbu [expr {$span_limit * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match tree_* [$inst getName]] && ![string match treeinv_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
            set loads 0
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                }
            }
            if {$loads > 8} {
                incr free
                continue
            }
            if {$span_limit >= 0} {
                set xs {}
                set ys {}
                foreach pin [$net getITerms] {
                    set box [[$pin getInst] getBBox]
                    lappend xs [$box xMin]
                    lappend ys [$box yMin]
                }
                foreach port [$net getBTerms] {
                    set box [$port getBBox]
                    lappend xs [$box xMin]
                    lappend ys [$box yMin]
                }
                set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
                if {$span > $span_dbu} {
                    incr long
                    continue
                }
            }
            $net setDoNotTouch 1
            incr kept
        }
    }
    puts "trees: $kept tree nets kept from repair, $free over eight loads left free"
    if {$span_limit >= 0} {
        puts "trees: $long tree nets longer than $span_limit um left free for repeaters"
    }
}
