# Clock tree trial on a placed layout
# Builds the trees with the settings in CTS_TRIAL_ARGS on a copy of the placed
# layout in memory, as the flow's tree step does before its own repair, and
# prints each clock's mean arrival at its registers at the slow corner, the
# clock cells' count and area, and the estimated clock network power at the
# slow corner (the clocks' own activity, not the workload's). Nothing is
# written back. Trials compare tree settings on one placement; padding and
# timing repair come after them in the flow.

foreach lef $::env(TRIAL_LEFS) {
    read_lef $lef
}
foreach library $::env(TRIAL_LIBS) {
    read_liberty $library
}
read_db $::env(TRIAL_DB)
read_sdc [file rootname $::env(TRIAL_DB)].sdc
source $::env(FLOW_DIR)/scripts/setrc.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/scripts/cts_sram.tcl
repair_clock_inverters
puts "trial: clock_tree_synthesis $::env(CTS_TRIAL_ARGS)"
clock_tree_synthesis {*}$::env(CTS_TRIAL_ARGS)

# The functional constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {clk_sample clk_lite clk_readout} {
    puts [format "trial: %s mean arrival %.4f ns" $clock [mean_clock_arrival $clock]]
}

# Clock cells: every buffer and inverter on a clock net
set count 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "trial: %d clock cells, %.0f um2" $count $area]
set found 0
sta::redirect_string_begin
report_power
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
    if {[regexp {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
        puts [format "trial: clock network power %.2f mW at the slow corner" [expr {$total * 1000}]]
        set found 1
    }
}
if {!$found} {
    error "trial: the power report has no clock group"
}
