# Scan shift mode

# Clocks
# The tester drives every clock port at 50 MHz from one source, in phase, so all
# paths between the trees are timed; lockup latches carry the chains across.
create_clock -name clk_sample -period 20.0 [get_ports clk_sample]
create_clock -name clk_lite -period 20.0 [get_ports clk_lite]
create_clock -name clk_readout -period 20.0 [get_ports clk_readout]
set_clock_uncertainty -setup 0.6 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan_en and scan_mode high: every flop shifts, every clock gate is open and
# the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# Hold the resets released, as the tester does for the whole shift.
set_case_analysis 1 [get_ports {rst_sample_n rst_lite_n rst_readout_n}]

source /opt/signoff/sdc.tcl

# Clock and reset ports
# A leaf buffer of the chip's clock tree drives each clock pin at the west edge.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_sample clk_lite clk_readout}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_sample_n rst_lite_n rst_readout_n}]

# Sample bus, south edge
# The deserializer's output flops face the south edge across a short route with
# no repeater.
set sample_inputs [get_ports {smp_data[*] smp_valid}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $sample_inputs
set outside [at_mean_arrival clk_sample]
set_input_delay {*}$outside -max 3.9 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

# Trigger, north edge
# The timebase's input register lies beside the north edge, about 300 um of route.
set trigger_outputs [get_ports {trig_pulse trig_thread[*] trig_timestamp[*]}]
set_load 0.060 $trigger_outputs
set outside [at_mean_arrival clk_sample]
set_output_delay {*}$outside -max 4.35 $trigger_outputs
set_output_delay {*}$outside -min 0.0 $trigger_outputs

# AXI4-Stream master, north edge
# The acquisition memory's write port lies north of the block, about 500 um of
# route, and its ready flop drives the same route back through a buffer.
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_load 0.100 $stream_outputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports m_axis_tready]
set outside [at_mean_arrival clk_readout]
set_output_delay {*}$outside -max 4.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs
set_input_delay {*}$outside -max 4.0 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# AXI4-Lite slave, west edge
# The interconnect's register slice is about 1 mm from the west edge.
set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                            s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                             s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $lite_inputs
set_load 0.200 $lite_outputs
set outside [at_mean_arrival clk_lite]
set_input_delay {*}$outside -max 8.7 $lite_inputs
set_input_delay {*}$outside -min 0.0 $lite_inputs
set_output_delay {*}$outside -max 8.7 $lite_outputs
set_output_delay {*}$outside -min 0.0 $lite_outputs

# Scan ports
# The chip's test controller is about 1 mm away, over a buffered route.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en scan_mode scan_in[*]}]
set_load 0.200 [get_ports {scan_out[*]}]

# Design rules
# Fanout follows the library's limit, which binds the clock trees too.
set_max_fanout 8 [current_design]
set_max_transition 1.5 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# Scan data
# The tester launches and samples the chains on clk_sample with a quarter of the
# shift period on each side.
set outside [at_mean_arrival clk_sample]
set_input_delay {*}$outside -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
