# Derivative floorplan and scan check

read_db $::env(CHECK_DB)
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir deep plan.tcl]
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
proc micron {value} { plan_micron $value }
proc centre {box} {
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Read the flow settings
# The derivative's settings override the grade's, so they are read last.
set settings {}
foreach file [list [file join $flow_dir config.mk] [file join $flow_dir deep config.mk]] {
    set config [open $file]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
            dict set settings $name [string trim $value]
        }
    }
    close $config
}
expect {[dict exists $settings MAX_ROUTING_LAYER]} {no MAX_ROUTING_LAYER found in the flow settings}

# Starting utilization
# Counted as the outline was sized: the synthesized netlist with every flop at
# the area of its scan twin, and the macros, over the placed core.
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
expect {abs($utilization - 52.0) <= 0.5} {starting utilization [format %.2f $utilization]% is not 52% +- 0.5%}
puts [format "check: starting utilization %.2f%% of %d cells" $utilization $counted]

# Outline
set die [$block getDieArea]
expect {[$die dx] == 2 * [$die dy]} {die [micron [$die dx]] x [micron [$die dy]] um is not 2:1}

# Find the macros
set plan [deep_plan_geometry]
lassign [dict get $plan core] core_llx core_lly core_urx core_ury
set banks [plan_instances $::deep_bank_master]
set tables [plan_instances $::deep_table_master]
expect {[llength $banks] == 8} {[llength $banks] history banks, 8 expected}
expect {[llength $tables] == 1} {[llength $tables] state tables, 1 expected}
if {[llength $banks] != 8 || [llength $tables] != 1} {
    puts "check: $passes items passed, $failures items failed, the macro rules cannot be judged"
    exit 1
}

# Facing pairs
# Column j holds banks 2j (lower, flipped to MX so its pins face up) and
# 2j + 1 (upper, R0, pins down) at the same x.
set columns {}
foreach {lower upper} $banks {
    set low_box [$lower getBBox]
    set high_box [$upper getBBox]
    set name [$lower getName]
    expect {[$lower getOrient] eq "MX"} {lower bank $name is [$lower getOrient], MX expected}
    expect {[$upper getOrient] eq "R0"} {upper bank [$upper getName] is [$upper getOrient], R0 expected}
    expect {[$low_box xMin] == [$high_box xMin]} {banks $name and [$upper getName] stand at different x}
    expect {[$high_box yMin] > [$low_box yMax]} {bank [$upper getName] is not above $name}
    set channel [micron [expr {[$high_box yMin] - [$low_box yMax]}]]
    expect {abs($channel - 120.0) <= 10.0} {pin channel of [format %.1f $channel] um above $name, 120 um expected}
    lappend columns [list [micron [$low_box xMin]] [micron [$low_box yMin]] [micron [$high_box yMax]] \
        [micron [$low_box yMax]] [micron [$high_box yMin]]]
}
set bank_width [micron [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [micron [[[lindex $banks 0] getMaster] getHeight]]

# Columns east, pairs centred
# Each column stands one gap east of the last and the east column against the
# core's east edge, and every pair shares one height, centred in the core.
# The gaps west of columns 0 to 3 are those of the specification's floorplan.
set gap_widths {55.0 68.0 80.0 62.0}
set previous ""
set index 0
set first_low [lindex $columns 0 1]
set first_high [lindex $columns 0 2]
foreach column $columns {
    lassign $column x pair_low pair_high
    expect {abs($pair_low - $first_low) < 0.01 && abs($pair_high - $first_high) < 0.01} \
        {column $index spans [format "%.2f to %.2f" $pair_low $pair_high] um, column 0 [format "%.2f to %.2f" $first_low $first_high] um}
    if {$previous ne ""} {
        set gap [expr {$x - $previous - $bank_width}]
        set width [lindex $gap_widths $index]
        expect {abs($gap - $width) <= 1.0} {gap of [format %.1f $gap] um west of column $index, $width um expected}
    }
    set previous $x
    incr index
}
lassign [lindex $columns 0] column_west pair_low pair_high
lassign [lindex $columns end] column_east
set east_gap [expr {$core_urx - $column_east - $bank_width}]
expect {$east_gap >= 0 && $east_gap < 2.0} {the east column stands [format %.2f $east_gap] um from the core's east edge}
set spine [expr {$column_west - [lindex $gap_widths 0] - $core_llx}]
expect {$spine >= $::deep_min_spine} {the columns leave a spine of [format %.1f $spine] um}
set south_band [expr {$pair_low - $core_lly}]
set north_band [expr {$core_ury - $pair_high}]
expect {abs($south_band - $north_band) <= 10.0} \
    {the pairs are not centred: [format %.1f $south_band] um below, [format %.1f $north_band] um above}
puts [format "check: columns at %s um, pairs from %.2f to %.2f um, bands of %.1f and %.1f um, spine %.1f um" \
    [join [lmap column $columns { format %.2f [lindex $column 0] }] ", "] $pair_low $pair_high $south_band $north_band $spine]

# State table
# It stands in the south-west corner with its pins up, facing the thread
# pipeline above it.
foreach inst $tables {
    set box [$inst getBBox]
    expect {[$inst getOrient] eq "MX"} {the state table is [$inst getOrient], MX with pins up expected}
    expect {[micron [$box yMax]] <= $pair_low && [micron [$box xMin]] < $column_west} {the state table is not in the south-west}
    set above 0
    set thread_cells 0
    foreach cell [$block getInsts] {
        if {![string match thread_step.* [$cell getName]]} continue
        incr thread_cells
        if {[lindex [centre [$cell getBBox]] 1] > [micron [$box yMax]]} {
            incr above
        }
    }
    expect {$thread_cells > 0 && $above == $thread_cells} {$above of $thread_cells thread pipeline cells stand on the state table's pin side}
}

# Macros: legal places and keep-outs
set halo [expr {round($::plan_halo * $dbu)}]
set keepouts {}
set soft {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$blockage isSoft]} {
        lappend soft $corners
    } else {
        lappend keepouts $corners
    }
}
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
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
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

# Keep logic out of the gaps
# A soft blockage covers each gap west of a column over the pair's height.
set index 0
foreach column $columns {
    lassign $column x
    set west [expr {round(($x - [lindex $gap_widths $index] + 1.0) * $dbu)}]
    set east [expr {round(($x - 1.0) * $dbu)}]
    set covered 0
    foreach blockage $soft {
        lassign $blockage x0 y0 x1 y1
        if {$x0 <= $west && $x1 >= $east && $y0 <= round($pair_low * $dbu) && $y1 >= round($pair_high * $dbu)} {
            set covered 1
        }
    }
    expect {$covered} {the gap west of column $index has no soft blockage over the pair}
    incr index
}

# Rows stay off the macros
set crossed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macro_boxes {
        lassign $macro x0 y0 x1 y1
        if {[$box xMax] > $x0 + $halo && [$box xMin] < $x1 - $halo && [$box yMax] > $y0 + $halo && [$box yMin] < $y1 - $halo} {
            incr crossed
        }
    }
}
expect {$crossed == 0} {$crossed rows run under a macro}

# Count cells inside macros
# Global placement ends with some overlap, which legalization clears, so this is
# reported and not judged.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [centre [$inst getBBox]] x y
    foreach macro [concat $banks $tables] {
        set outline [$macro getBBox]
        if {$x > [micron [$outline xMin]] && $x < [micron [$outline xMax]] && $y > [micron [$outline yMin]] && $y < [micron [$outline yMax]]} {
            incr intruders
        }
    }
}
puts "check: $intruders cells overlap macros before legalization"

# Band contents
# Registers are judged by their names. The window manager's drop counts and
# their Gray copies, which the register file reads, stand towards it and are
# left out of the readout rule.
set scan_masters [dict values $::plan_scan_twins]
set spine_east [expr {$column_west - [lindex $gap_widths 0]}]
set sample_pattern {^(sample_input|event_gen|event_line|cond_select|match_reduce|thread_issue|thread_step|thread_bank|state_table)\.}
set sample_cells 0
set sample_west Inf
set sample_east -Inf
set counts [dict create channel 0 readout 0 sample 0 queue 0 register 0]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] getName] ni $scan_masters} continue
    set name [$inst getName]
    lassign [centre [$inst getBBox]] x y
    if {[regexp {^history\\?\[(\d+)\\?\]\.bank\.} $name -> bank]} {
        set column [lindex $columns [expr {$bank / 2}]]
        set column_x [lindex $column 0]
        lassign [lrange $column 3 4] channel_low channel_high
        expect {$x >= $column_x - $::deep_mouth && $x <= $column_x + $bank_width && $y >= $channel_low && $y <= $channel_high} \
            {register $name at [format %.0f,%.0f $x $y] um is outside its pin channel}
        dict incr counts channel
    } elseif {[string match window_manager.* $name]} {
        if {[regexp {^window_manager\.(replaced_|stale_)} $name]} continue
        expect {$y >= $pair_high} {readout register $name at [format %.0f,%.0f $x $y] um is not north of the banks}
        dict incr counts readout
    } elseif {[regexp $sample_pattern $name]} {
        expect {$y <= $pair_low || $x <= $spine_east} {sample register $name at [format %.0f,%.0f $x $y] um is outside the south band and the spine}
        if {$y <= $pair_low} {
            set sample_west [expr {min($sample_west, $x)}]
            set sample_east [expr {max($sample_east, $x)}]
        }
        dict incr counts sample
    } elseif {[regexp {^(window_queue|status)\.} $name]} {
        expect {$x < [lindex $columns 1 0] && $y > $pair_low} {queue register $name at [format %.0f,%.0f $x $y] um is not north-west}
        dict incr counts queue
    } elseif {[string match axil_regs.* $name]} {
        if {[regexp {^axil_regs\.(channels|patterns)} $name]} {
            expect {$y <= $pair_low} {event setting $name at [format %.0f,%.0f $x $y] um is not in the south band}
        } else {
            expect {$x <= $spine_east} {register file cell $name at [format %.0f,%.0f $x $y] um is outside the spine}
        }
        dict incr counts register
    }
}
dict for {kind count} $counts {
    expect {$count > 0} {no $kind registers found}
}
puts [format "check: %d channel, %d readout, %d sample, %d queue and %d register file registers judged, sample domain from %.0f to %.0f um" \
    {*}[dict values $counts] $sample_west $sample_east]

# Pins: sides, layers and stretches
# Sample pins lie within the sample domain's stretch of the south band, trigger
# pins above the spine, stream pins above the banks and the rest on the west edge.
set sides [dict create]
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
        expect {[$box yMin] == [$die yMin]} {port $name is not on the south edge}
        expect {$x >= $sample_west && $x <= $sample_east} \
            {port $name at [format %.1f $x] um is outside the sample domain's [format %.0f $sample_west] to [format %.0f $sample_east] um}
    } elseif {[string match trig_* $name]} {
        set edge north
        expect {[$box yMax] == [$die yMax]} {port $name is not on the north edge}
        expect {$x <= $spine_east} {port $name at [format %.1f $x] um is not above the spine}
    } elseif {[string match m_axis_* $name]} {
        set edge north
        expect {[$box yMax] == [$die yMax]} {port $name is not on the north edge}
        expect {$x >= $column_west && $x <= $column_east + $bank_width} {port $name at [format %.1f $x] um is not above the banks}
    } else {
        set edge west
        expect {[$box xMin] == [$die xMin]} {port $name is not on the west edge}
    }
    set wanted [expr {$edge eq "west" ? "Metal3" : "Metal4"}]
    expect {$layer eq $wanted} {port $name is on $layer, $wanted expected}
    dict incr sides $edge
}
puts "check: pins by edge $sides"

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
if {[dict exists $settings MAX_ROUTING_LAYER]} {
    expect {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"} {signals may route above Metal5}
}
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
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    expect {$longest - $shortest <= 2} {scan chains of $shortest to $longest flops are not of nearly equal length}
}
expect {$seen == $scan_flops} {scan chains hold $seen of $scan_flops scan flops}
puts "check: scan chain lengths $lengths"

puts "check: $passes items passed, $failures items failed"
if {$failures} {
    exit 1
}
