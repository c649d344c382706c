# Timing repair on the routed design

# Repair on extracted parasitics
# Sign-off's extraction reads the far end of a long resistive net up to 1.6 times
# slower than the router's own (2.12 against 1.36 ns on a 0.5 pF net between the
# two pin channels). The router therefore repairs slew to a tighter limit in this
# session only, and the constraints keep their own. The clock nets into the pin
# channels also route later than their estimate, which moves hold at the SRAM
# pins, so hold is repaired once more.
set_max_transition $::env(ROUTED_MAX_SLEW) [current_design]
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
