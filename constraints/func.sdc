# Functional mode

# Grade
# The clocks come from the environment or from Tcl variables of the same name,
# so that the 150 MHz grade reads this file with its own periods. The defaults
# are the 115 MHz grade's. Setup uncertainty is 3% of each period.
proc grade_setting {name default} {
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}
set sample_period [grade_setting SAMPLE_PERIOD_NS 8.695]
set sample_setup_uncertainty [grade_setting SAMPLE_SETUP_UNCERTAINTY_NS 0.261]
set lite_period [grade_setting LITE_PERIOD_NS 17.391]
set lite_setup_uncertainty [grade_setting LITE_SETUP_UNCERTAINTY_NS 0.522]
set readout_period [grade_setting READOUT_PERIOD_NS 10.0]
set readout_setup_uncertainty [grade_setting READOUT_SETUP_UNCERTAINTY_NS 0.3]

# Sample clock
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
set_clock_uncertainty -setup $sample_setup_uncertainty [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

# Lite clock
# The chip divides clk_sample by two and aligns the rising edges at the pins, so
# paths between the two domains are timed as synchronous.
create_generated_clock -name clk_lite -source [get_ports clk_sample] -divide_by 2 [get_ports clk_lite]
set_clock_uncertainty -setup $lite_setup_uncertainty [get_clocks clk_lite]
set_clock_uncertainty -hold 0.05 [get_clocks clk_lite]

# Readout clock
create_clock -name clk_readout -period $readout_period [get_ports clk_readout]
set_clock_uncertainty -setup $readout_setup_uncertainty [get_clocks clk_readout]
set_clock_uncertainty -hold 0.05 [get_clocks clk_readout]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan_en and scan_mode low, because the functional mode never shifts and
# never bypasses the reset synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_in low, because with scan_en low no flop samples it.
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# Scan outputs
# Bound scan_out to one sample period and drop its hold check: it is read only by
# the tester, which samples it in scan mode, never in functional mode.
set_max_delay $sample_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Lockup latches
# A scan chain passes between clock trees only through a lockup latch, and with
# scan_en low nothing samples it. The library's shift-input checks ignore SCE, so
# bound these crossings like the synchronizers and drop their hold check. The
# latches exist once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    set_max_delay $sample_period -ignore_clock_latency -from $lockups
    set_false_path -hold -from $lockups
}

# Synchronizer first stages
# Every sync_2ff and reset_sync names its first flop first_stage.
proc sync_stages_on {clock} {
    set stages {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match {*.first_stage*} [get_full_name $cell]]} {
            lappend stages $cell
        }
    }
    return $stages
}

# Sample to readout
# The write position and FIFO write pointer cross as Gray counts into sync_2ff.
# Bound them to one sample period, so at most one bit is in flight, and drop the
# hold check, which is meaningless between unrelated clocks.
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks clk_sample] -to [sync_stages_on clk_readout]
set_false_path -hold -from [get_clocks clk_sample] -to [sync_stages_on clk_readout]

# FIFO entries
# Descriptors are written on clk_sample and read on clk_readout only once the
# synchronized write pointer shows them, so they are held data. Bound them like
# the pointer and drop their hold check.
set fifo_entries [get_cells {window_fifo.storage*}]
set_max_delay $sample_period -ignore_clock_latency -from $fifo_entries -to [get_clocks clk_readout]
set_false_path -hold -from $fifo_entries -to [get_clocks clk_readout]

# Readout to sample
# The FIFO read pointer crosses back as a Gray count, bounded like the write side.
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks clk_readout] -to [sync_stages_on clk_sample]
set_false_path -hold -from [get_clocks clk_readout] -to [sync_stages_on clk_sample]

# Readout to lite
# The window drop counts cross as Gray counts, bounded to one readout period.
set_max_delay $readout_period -ignore_clock_latency -from [get_clocks clk_readout] -to [sync_stages_on clk_lite]
set_false_path -hold -from [get_clocks clk_readout] -to [sync_stages_on clk_lite]

# Reset inputs
# Each reset port is sampled only by reset_sync in its own domain, which asserts and
# releases the reset on that clock, so the port is an asynchronous input: bound it
# to that domain's period and drop its hold check.
set_max_delay $sample_period -ignore_clock_latency -from [get_ports rst_sample_n]
set_false_path -hold -from [get_ports rst_sample_n]
set_max_delay $lite_period -ignore_clock_latency -from [get_ports rst_lite_n]
set_false_path -hold -from [get_ports rst_lite_n]
set_max_delay $readout_period -ignore_clock_latency -from [get_ports rst_readout_n]
set_false_path -hold -from [get_ports rst_readout_n]
