# Probe: which enables of the respin can synthesis gate?
# Runs tools/synth.tcl unchanged, but for one thing: each clock gating call
# asks for the registers named in GATING_PROBE_NAMES alone, and SEQ-011 then
# counts their gates or says why there are none. Run by make
# gating-probe-design; its netlist is a probe and is not laid out.

rename set_clock_gating probe_set_clock_gating
proc set_clock_gating {args} {
    probe_set_clock_gating {*}$args {*}$::env(GATING_PROBE_NAMES)
}
source [file join [file dirname [file normalize [info script]]] synth.tcl]
