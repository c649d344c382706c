# Stage figures
# Setup at the slow corner and hold at both, by clock, with cell count,
# utilization and hold buffers. Routed databases are extracted, others estimated.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# Read the constraints
# Behind a clock tree the port budgets count from the built tree.
set tree 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        set tree 1
        break
    }
}
set ::clock_tree_built $tree
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$tree} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    # Pass the extraction through SPEF, as sign-off reads it
    set spef [file rootname $::env(REPORT_DB)].report.spef
    extract_parasitics -ext_model_file $::env(REPORT_RCX)
    write_spef $spef
    read_spef $spef
    set wires extracted
} elseif {[info exists ::env(REPORT_WIRES)] && $::env(REPORT_WIRES) eq "global"} {
    estimate_parasitics -global_routing
    set wires "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}
puts "report: $::env(REPORT_DB), clock tree [expr {$tree ? {built} : {ideal}}], wires $wires"

# Slack by clock
proc slack_by_clock {side corner} {
    with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -format end
    }
    set figures {}
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {^(?:max_delay/setup|min_delay/hold) group (\S+)} $line -> group]} {
            dict set figures $group [list 1e9 0.0 0]
        } elseif {$group ne "" && [regexp {\s(-?[\d.]+)\s+\((?:VIOLATED|MET)\)} $line -> slack]} {
            lassign [dict get $figures $group] worst total failing
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
            dict set figures $group [list $worst $total $failing]
        }
    }
    return $figures
}
foreach {side corner label} {max slow setup min fast hold min slow hold} {
    dict for {group figures} [slack_by_clock $side $corner] {
        lassign $figures worst total failing
        puts [format "report: %-5s %-5s %-28s WNS %8.3f  TNS %9.3f  %5d failing" $label $corner $group $worst $total $failing]
    }
}

# Cells and area
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set weighted_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match $::env(HOLD_PATTERN) [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
        set weight [expr {[$master getName] in {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1} ? 3 : 1}]
        set weighted_area [expr {$weighted_area + $weight * $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "report: %d cells, %.0f um2, utilization %.1f%% with the macros" $cells $cell_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
# The kit update bans the two longest delay cells, whose hold delay then costs
# about three times the area, so they are also counted at three times their area.
puts [format "report: %d hold buffers, %.0f um2, %.2f%% of cell area, %.2f%% weighted" $hold_cells $hold_area \
    [expr {100.0 * $hold_area / $cell_area}] [expr {100.0 * $weighted_area / $cell_area}]]

# Slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst hold path
report_checks -path_delay min -corner fast -format end -group_path_count 3
