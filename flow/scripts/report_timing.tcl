# Placed timing by clock
# Slow corner, wires estimated from the placement.

read_liberty $::env(TIMING_SLOW_LIBS)
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

foreach clock {clk_sample clk_lite clk_readout} {
    set worst 0.0
    set total 0.0
    set ends 0
    with_output_to_variable text {
        report_checks -path_delay max -path_group $clock -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0 -format end
    }
    foreach line [split $text "\n"] {
        if {[regexp {\s(-[\d.]+)\s+\(VIOLATED\)} $line -> slack]} {
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
            incr ends
        }
    }
    # The worst slack of the clock's group, met or not
    set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    if {![llength $paths]} {
        error "timing: no path in the group of $clock"
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "timing: %-12s worst %8.3f ns  WNS %8.3f ns  TNS %10.3f ns  %d failing ends" $clock $slack $worst $total $ends]
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
