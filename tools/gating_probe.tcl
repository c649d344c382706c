# Probe: does synthesis gate an enable that reads a bypassed reset?
# Synthesizes the small case tests/cases/gating_reset_bypass.sv with the
# Liberty given as the first word and the constraints of the small case: its
# clock, then the reset pin's (bounded or timed, the second word) and the test
# mode's (held or timed, the third word). It asks for clock gates on the
# register q alone, and SEQ-011 prints their count. Run by make gating-probe.

set case_dir [file join [file dirname [file dirname [file normalize [info script]]]] tests cases]
lassign $argv liberty pin mode

read_liberty $liberty
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 4 q*
read_rtl [file join $case_dir gating_reset_bypass.sv]
read_rtl -top gating_reset_bypass
read_sdc [file join $case_dir gating_reset_clock.sdc]
read_sdc [file join $case_dir gating_reset_pin_$pin.sdc]
read_sdc [file join $case_dir gating_reset_mode_$mode.sdc]
synthesize
