# Floorplan and scan check

read_db $::env(CHECK_DB)
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir scripts plan.tcl]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "check: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set passes 0
proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        incr ::passes
    } else {
        incr ::failures
        puts "FAIL: [uplevel 1 [list subst $message]]"
    }
}
proc micron {dbu} { plan_micron $dbu }

# Read the flow settings
set settings {}
set config [open [file join $flow_dir config.mk]]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $config

# Starting utilization
# Counted as the outline was sized: the synthesized netlist, with every flop at the
# area of its scan twin, and the macros, over the placed core. Snapping the core to
# whole rows and sites moves it by under 0.1%; a 0.5% band still catches a core
# sized for another THREADS, which moves it by 2.7%.
set db [ord::get_db]
set core [$block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set netlist [open $::env(CHECK_NETLIST)]
set used 0.0
set counted 0
foreach line [split [read $netlist] "\n"] {
    if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S} $line -> name]} continue
    if {[dict exists $::plan_scan_twins $name]} {
        set name [dict get $::plan_scan_twins $name]
    }
    set master [$db findMaster $name]
    expect {$master ne "NULL"} {netlist cell $name has no layout view}
    if {$master eq "NULL"} continue
    set used [expr {$used + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    incr counted
}
close $netlist
expect {$counted > 0} {no cells found in $::env(CHECK_NETLIST)}
set utilization [expr {100.0 * $used / $core_area}]
# A grade built in another grade's outline only bounds it from above
if {[info exists ::env(FLOORPLAN_UTILIZATION_MAX)] && $::env(FLOORPLAN_UTILIZATION_MAX) ne ""} {
    expect {$utilization <= $::env(FLOORPLAN_UTILIZATION_MAX)} \
        {starting utilization [format %.2f $utilization]% is over $::env(FLOORPLAN_UTILIZATION_MAX)%}
} else {
    expect {abs($utilization - 52.0) <= 0.5} {starting utilization [format %.2f $utilization]% is not 52% +- 0.5%}
}
set placed 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed [expr {$placed + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
puts [format "check: starting utilization %.2f%% of %d cells, %.2f%% as placed" $utilization $counted \
    [expr {100.0 * $placed / $core_area}]]

# Outline
set die [$block getDieArea]
expect {[$die dx] == 2 * [$die dy]} {die [micron [$die dx]] x [micron [$die dy]] um is not 2:1}

# Macros: columns, pairs and orientations
set plan [plan_geometry]
set banks [plan_instances $::plan_bank_master]
set tables [plan_instances $::plan_table_master]
expect {[llength $banks] == 8} {[llength $banks] history banks, 8 expected}
expect {[llength $tables] == 1} {[llength $tables] state tables, 1 expected}
set columns {}
foreach inst $banks {
    dict lappend columns [[$inst getBBox] xMin] $inst
}
expect {[dict size $columns] == 2} {history banks stand in [dict size $columns] columns, 2 expected}
set column_x [lsort -integer [dict keys $columns]]
set bank_width [[[lindex $banks 0] getMaster] getWidth]
expect {[$core xMax] - [lindex $column_x end] - $bank_width < 2 * $dbu} \
    {the east column does not stand against the east edge of the core}
dict for {x members} $columns {
    set stack [lsort -integer -index 0 [lmap inst $members { list [[$inst getBBox] yMin] $inst }]]
    expect {[llength $stack] == 4} {column at [micron $x] um holds [llength $stack] banks, 4 expected}
    set index 0
    foreach entry $stack {
        set inst [lindex $entry 1]
        set wanted [expr {$index % 2 ? "R0" : "MX"}]
        expect {[$inst getOrient] eq $wanted} {[$inst getName] is [$inst getOrient], $wanted expected}
        incr index
    }
    foreach pair {{0 1} {2 3}} {
        lassign $pair low high
        set channel [micron [expr {[[[lindex $stack $high 1] getBBox] yMin] - [[[lindex $stack $low 1] getBBox] yMax]}]]
        expect {abs($channel - 120.0) <= 10.0} {pin channel of [format %.1f $channel] um at column [micron $x], 120 um expected}
    }
}
foreach inst $tables {
    set box [$inst getBBox]
    set free [micron [expr {[$box xMin] - [$core xMin]}]]
    expect {[$box xMax] < [lindex $column_x 0]} {the state table is not in the spine}
    expect {$free >= $::plan_min_free_spine} {only $free um of spine stay free beside the state table}
    expect {[$inst getOrient] eq "R0"} {the state table is [$inst getOrient], R0 with pins south expected}
}

# Macros: legal places and keep-outs
set halo [expr {round($::plan_halo * $dbu)}]
set blockages [lmap blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set macro_boxes {}
foreach inst [concat $banks $tables] {
    set box [$inst getBBox]
    set name [$inst getName]
    expect {[$inst getPlacementStatus] in {LOCKED FIRM}} {$name is not fixed}
    expect {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0} {$name is off the manufacturing grid}
    expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
        {$name lies outside the core}
    expect {([$box yMin] - [$core yMin]) % round([dict get $plan row_height] * $dbu) == 0} {$name is off the row grid}
    set guarded 0
    foreach blockage $blockages {
        lassign $blockage x0 y0 x1 y1
        if {$x0 <= [$box xMin] - $halo && $y0 <= [$box yMin] - $halo && $x1 >= [$box xMax] + $halo && $y1 >= [$box yMax] + $halo} {
            set guarded 1
        }
    }
    expect {$guarded} {$name has no keep-out of $::plan_halo um}
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach one $macro_boxes {
    foreach other $macro_boxes {
        if {$one eq $other} continue
        lassign $one a0 b0 a1 b1
        lassign $other c0 d0 c1 d1
        expect {$a1 <= $c0 || $c1 <= $a0 || $b1 <= $d0 || $d1 <= $b0} {macro keep-outs overlap}
    }
}
# Count cells inside macros
# Global placement ends with some overlap, which legalization clears, so this is
# reported and not judged.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro [concat $banks $tables] {
        set outline [$macro getBBox]
        if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
            incr intruders
        }
    }
}
puts "check: $intruders cells overlap macros before legalization"

# Pins: sides and layers
lassign [dict get $plan spine] spine_west spine_east
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    expect {[llength $pins] == 1} {port $name has [llength $pins] pins}
    if {![llength $pins]} continue
    set bpin [lindex $pins 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    expect {[$bpin getPlacementStatus] in {LOCKED FIRM}} {port $name is not fixed}
    set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[string match smp_* $name]} {
        set edge south
        set wanted Metal4
        expect {[$box yMin] == [$die yMin]} {port $name is not on the south edge}
    } elseif {[string match trig_* $name] || [string match m_axis_* $name]} {
        set edge north
        set wanted Metal4
        expect {[$box yMax] == [$die yMax]} {port $name is not on the north edge}
    } else {
        set edge west
        set wanted Metal3
        expect {[$box xMin] == [$die xMin]} {port $name is not on the west edge}
    }
    expect {$layer eq $wanted} {port $name is on $layer, $wanted expected}
    if {$edge ne "west"} {
        expect {$x >= $spine_west && $x <= $spine_east} {port $name at [format %.1f $x] um is outside the spine}
    }
}

# Supply connections
# Every supply pin of every instance sits on a supply net of its own kind.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr unconnected
            if {$unconnected <= 5} {
                puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
expect {$unconnected == 0} {$unconnected supply pins are not on a supply net}

# Routing layers
expect {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"} {signals may route above Metal5}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            expect {$layer ne "TopMetal2"} {[$net getName] has a shape on TopMetal2}
            if {$layer eq "TopMetal2"} break
        }
    }
}

# Scan chains
# Each chain is traced from scan_in through the shift inputs to scan_out.
set scan_masters [dict values $::plan_scan_twins]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr scan_flops
    }
}
set lengths {}
set seen 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        if {[lsearch -glob [lmap port [$net getBTerms] { $port getName }] scan_out*] >= 0} break
        # Prefer a shift input, then a lockup latch, then a buffer towards scan_out
        set next ""
        set rank 0
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            set this 0
            if {$pin eq "SCD"} {
                set this 4
            } elseif {$pin eq "D" && $master eq "sg13g2_dllrq_1"} {
                set this 3
            } elseif {$pin eq "A" && [string match *buf* $master]} {
                # A chain's last flop can also feed a functional port buffer
                set ahead [[[$iterm getInst] findITerm X] getNet]
                set ports [lmap port [$ahead getBTerms] { $port getName }]
                set this [expr {[lsearch -glob $ports scan_out*] >= 0 ? 2 : 1}]
            }
            if {$this > $rank} {
                set next $iterm
                set rank $this
            }
        }
        if {$next eq ""} break
        set inst [$next getInst]
        if {[[$next getMTerm] getName] eq "SCD"} {
            incr length
            set last $inst
        }
        set output [expr {[$inst findITerm Q] ne "NULL" ? [$inst findITerm Q] : [$inst findITerm X]}]
        set net [$output getNet]
    }
    set reaches_out [expr {$net ne "NULL" && [llength [$net getBTerms]] && [string match scan_out* [[lindex [$net getBTerms] 0] getName]]}]
    expect {$reaches_out} {scan chain $chain does not reach scan_out}
    expect {$last eq "" || ![string match {*.first_stage*} [$last getName]]} {scan chain $chain ends on a synchronizer's first stage}
    lappend lengths $length
    incr seen $length
}
expect {[llength $lengths] == 8} {[llength $lengths] scan chains, 8 expected}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
expect {$longest - $shortest <= 2} {scan chains of $shortest to $longest flops are not of nearly equal length}
expect {$seen == $scan_flops} {scan chains hold $seen of $scan_flops scan flops}
puts "check: scan chain lengths $lengths"

puts "check: $passes items passed, $failures items failed"
if {$failures} {
    exit 1
}
