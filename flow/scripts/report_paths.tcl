# Worst paths of each clock at the slow corner
# Reads a database as report_stage.tcl does, then prints the worst setup path
# to each of the PATHS_COUNT worst endpoints of every clock group, in full.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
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
    set spef [file rootname $::env(REPORT_DB)].paths.spef
    extract_parasitics -ext_model_file $::env(REPORT_RCX)
    write_spef $spef
    read_spef $spef
} elseif {[info exists ::env(REPORT_WIRES)] && $::env(REPORT_WIRES) eq "global"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 5}]
report_checks -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -format end \
    -slack_max 0.5
report_checks -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3

# Worst setup checks at the enables of the clock gates
# A gate's enable is captured by its latch half a cycle early, so these are
# among the tightest paths of a gated layout.
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    puts "paths: [llength $gates] clock gates, worst checks at their enables"
    report_checks -path_delay max -corner slow -to [get_pins -of_objects $gates -filter "lib_pin_name == GATE"] \
        -group_path_count 5 -endpoint_path_count 1 -format end
}
