# Timing repair on the routed design

# Repair on extracted parasitics
# The extraction takes the maximum-RC rules, as sign-off's slow corner does.
# repair_design runs only where a limit is broken, so the slew limit is set to
# the target that keeps the ECO's margin. The clock nets into the pin channels
# route later than their estimate, which moves hold at the SRAM pins, so hold is
# repaired once more.
set_max_transition $::env(ROUTED_SLEW_TARGET) [current_design]

# Bar the updated kit's cells
# The routing step reads no don't-use list of its own, and the repair here
# placed a banned delay cell on the updated kit.
if {[info exists ::env(KIT_UPDATE)] && $::env(KIT_UPDATE) eq "1"} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Give slack back for area where ROUTED_RECOVER is 1
set recover {}
if {[info exists ::env(ROUTED_RECOVER)] && $::env(ROUTED_RECOVER) eq "1"} {
    lappend recover -recover
}
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(ROUTED_RCX_RULES)] \
    -design_args [list -cap_margin $::env(CAP_MARGIN)] {*}$recover
