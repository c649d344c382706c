# Shift-mode hold repair on the routed layout

# Read the layout in shift mode
# In shift mode the tester drives every clock from one edge, so the crossings
# between the trees have a hold check that the functional constraints drop.
# The repair in the routed step judges only those, so shift-mode hold is
# repaired here, in a session of its own, at the fast corner on minimum-RC
# extraction.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(SHIFT_HOLD_DB)
set_dont_use $::env(SHIFT_HOLD_DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Report hold before the repair
proc report_shift_hold {when} {
    set spef [file rootname $::env(SHIFT_HOLD_DB)].shift.spef
    extract_parasitics -ext_model_file $::env(SHIFT_HOLD_RCX)
    write_spef $spef
    read_spef $spef
    with_output_to_variable worst {
        report_worst_slack -min -digits 3
    }
    regexp {worst slack min (\S+)} $worst -> slack
    puts "shift hold: worst slack $slack ns $when"
    report_checks -path_delay min -corner fast -format end -group_path_count 5
}
report_shift_hold "before repair"

# Repair hold to the margin
repair_routed_timing -skip_design -hold_margin $::env(SHIFT_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(SHIFT_HOLD_RCX)] -route_args $::env(SHIFT_HOLD_ROUTE_ARGS)

report_shift_hold "after repair"
write_db $::env(SHIFT_HOLD_DB)
