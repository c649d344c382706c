# After detailed placement
# Setup is repaired on the placement's wire estimates at the slow corner, with
# ideal clocks, as the stock flow's step after placement does, and the cells
# are legalized again. The derivative's placement is judged on this database:
# without it, its placed timing missed by up to 15% of the sample period on
# paths that the repair after the clock tree mends anyway, so that the judge
# at placement saw the fanout trees' buffers rather than the floorplan. Hold is
# left to the repair after the clock tree, where the clocks are real. The
# tree nets stay kept (TREE_KEEP_NETS), so their buffers can only be sized.

set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Slew of the test nets
# The functional constraints hold scan_en and scan_mode low, so the repairs
# see no timing on their nets, size their buffers for area alone, and check no
# slew there: on the derivative's die a tree buffer of scan_en shrank to
# sg13g2_buf_1 on 1 mm of wire, and sign-off read 1.71 ns of slew against
# 1.5 behind scan_mode. Their slew and load are repaired here, before the
# setup repair, with the case analysis lifted, and the buffers and inverters
# that drive them are kept from later repairs. Every free wire over 700 um
# gets a repeater as well, since the routed slew of a 1 mm wire behind a
# small buffer still read 1.53 ns where the estimate kept it in the limit.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length 700
set_case_analysis 0 $test_ports
set block [ord::get_db_block]
set pending {}
foreach name {scan_en scan_mode} {
    lappend pending [[$block findBTerm $name] getNet]
}
set kept 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        incr kept
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "place: $kept buffers and inverters of scan_en and scan_mode kept from later repairs"

puts "place: before repair"
report_worst_slack -max -digits 3
repair_timing -setup -repair_tns 100 -verbose
# The cones of logic that the repair rebuilds keep two sites free on either
# side as they are legalized: without it they filled a 50 um bin of the match
# reduction to 72.5%
set rebuilt [get_cells -quiet remap*]
if {[llength $rebuilt]} {
    set_placement_padding -instances $rebuilt -left 2 -right 2
}
puts "place: [llength $rebuilt] cells of rebuilt logic padded by 2 sites"

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts "place: after repair"
report_worst_slack -max -digits 3
