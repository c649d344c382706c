# Small case: the reset pin timed to the clock by an input delay
set_input_delay 1.0 -clock clock [get_ports reset_pin_n]
