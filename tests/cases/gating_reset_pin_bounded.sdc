# Small case: the reset pin as the design constrains its reset ports
# Asynchronous: bounded by a maximum delay, its hold check dropped, no input delay.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports reset_pin_n]
set_false_path -hold -from [get_ports reset_pin_n]
