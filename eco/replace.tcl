# Banned cell replacement

source [file join [file dirname [info script]] steps.tcl]
set work $::env(ECO_WORK)
set started [clock seconds]
file delete -force $::env(ECO_FIGURES)

# Read the frozen layout
read_design $::env(ECO_FROZEN_DB)
set block [ord::get_db_block]
write_def $::env(ECO_FROZEN_DEF)
puts "eco: frozen layout $::env(ECO_FROZEN_DB), [llength [$block getInsts]] instances"

# Time it at the old and new capacitance
set kit_rules $::env(ECO_RCX_RULES)
set ::env(ECO_RCX_RULES) $::env(ECO_KIT_RCX_RULES)
read_extracted_parasitics $work/frozen_kit
report_figures "frozen at the old capacitance:"
set ::env(ECO_RCX_RULES) $kit_rules
read_extracted_parasitics $work/frozen
report_figures "frozen at the new capacitance:"

# Count the banned and hold cells
set banned [banned_cells]
set found {}
set hold_cells 0
set hold_area 0.0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $::env(HOLD_PATTERN) [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
    if {[$master getName] in $banned} {
        dict incr found [$master getName]
    }
}
foreach cell $banned {
    note_figure "frozen: [expr {[dict exists $found $cell] ? [dict get $found $cell] : 0}] instances of $cell"
}
note_figure [format "frozen: %d hold cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# Start the edits
remove_fillers
global_route -start_incremental
set before [layout_state]

# Split a banned AND-OR-invert cell
# The pair of inputs with the least setup slack keeps a direct way into an
# sg13g2_a21oi_1, which takes the old cell's name and place and drives its
# output. The other pair, with C1 where there is one, is gathered first by an
# sg13g2_and2_1 or sg13g2_a21o_1 placed beside it, whose output takes the B1
# input of the sg13g2_a21oi_1.
proc split_and_or_invert {inst} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$net getName]
        }
    }
    foreach pin {A1 A2 B1 B2 Y} {
        if {![dict exists $nets $pin]} {
            error "eco: $name ($master) has no net on $pin"
        }
    }
    set slack_a [expr {min([get_property [get_pins $name/A1] slack_max], [get_property [get_pins $name/A2] slack_max])}]
    set slack_b [expr {min([get_property [get_pins $name/B1] slack_max], [get_property [get_pins $name/B2] slack_max])}]
    if {$slack_a <= $slack_b} {
        set direct {A1 A2}
        set gathered {B1 B2}
    } else {
        set direct {B1 B2}
        set gathered {A1 A2}
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set base [string trim $name _]

    # Replace the cell by the sg13g2_a21oi_1
    delete_instance $name
    make_instance $name sg13g2_a21oi_1
    set inner [make_net eco_net_$base]
    connect_pin [dict get $nets [lindex $direct 0]] $name/A1
    connect_pin [dict get $nets [lindex $direct 1]] $name/A2
    connect_pin eco_net_$base $name/B1
    connect_pin [dict get $nets Y] $name/Y

    # Gather the other inputs
    if {$master eq "sg13g2_a221oi_1"} {
        set helper eco_or_$base
        make_instance $helper sg13g2_a21o_1
        connect_pin [dict get $nets [lindex $gathered 0]] $helper/A1
        connect_pin [dict get $nets [lindex $gathered 1]] $helper/A2
        connect_pin [dict get $nets C1] $helper/B1
    } else {
        set helper eco_and_$base
        make_instance $helper sg13g2_and2_1
        connect_pin [dict get $nets [lindex $gathered 0]] $helper/A
        connect_pin [dict get $nets [lindex $gathered 1]] $helper/B
    }
    connect_pin eco_net_$base $helper/X

    # Place both, the helper overlapping its right neighbour until legalized
    set kept [$block findInst $name]
    $kept setOrient $orient
    $kept setLocation $x $y
    $kept setPlacementStatus PLACED
    set added [$block findInst $helper]
    $added setOrient $orient
    $added setLocation [expr {$x + [[$kept getMaster] getWidth]}] $y
    $added setPlacementStatus PLACED
}

# Replace the banned cells
set split 0
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_a22oi_1 sg13g2_a221oi_1}} {
        split_and_or_invert $inst
        incr split
    } elseif {$master in {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}} {
        # The allowed delay cell has the same pins and is no wider
        replace_cell [$inst getName] sg13g2_dlygate4sd1_1
        incr swapped
    }
}
global_connect
note_figure "replaced: $split AND-OR-invert cells split in two, $swapped delay cells swapped to sg13g2_dlygate4sd1_1"
set left [banned_count]
if {$left} {
    error "eco: $left banned instances are left"
}

# Legalize and reroute
lassign [settle_edits $before] touched moved
note_figure "replaced: $touched nets rerouted, $moved cells of the frozen layout moved"
write_db $::env(ECO_OUT_DB)
note_figure "replaced: took [expr {[clock seconds] - $started}] s"
