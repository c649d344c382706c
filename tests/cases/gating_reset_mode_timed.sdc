# Small case: the test mode input timed to the clock by an input delay
set_input_delay 1.0 -clock clock [get_ports scan_mode]
