# Small case: the clock and the data ports of gating_reset_bypass
create_clock -name clock -period 6.666 [get_ports clock]
set_input_delay 1.0 -clock clock [get_ports {en d[*]}]
set_output_delay 1.0 -clock clock [get_ports {q[*]}]
