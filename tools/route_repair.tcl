# Timing repair on the routed design

# Repair on extracted parasitics
# Slew and capacitance are repaired to the constraints' limits less the margins
# of the placement repair. The clock nets into the pin channels route later than
# their estimate, which moves hold at the SRAM pins, so hold is repaired once more.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(ROUTED_RCX_RULES)] \
    -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
