# Timing model read back

set corner $::env(LIBERTY_CORNER)
set name "liberty_$corner"
set problems {}
proc problem {text} {
    lappend ::problems $text
    if {[llength $::problems] <= 20} {
        puts "liberty: $text"
    }
}
proc verdict {} {
    if {[llength $::problems]} {
        set count [llength $::problems]
        if {$count == 1} {
            puts "check $::name: FAIL (1 problem: [lindex $::problems 0])"
        } else {
            puts "check $::name: FAIL ($count problems, first: [lindex $::problems 0])"
        }
        exit 1
    }
}

# Expected arcs by port
# An input is checked against the clock that captures it, and an output leaves on
# the clock that launches it. The reset ports have no hold check, because the
# constraints time them as asynchronous inputs into their synchronizers. Scan
# chains end on flops of every clock. In functional mode the scan controls and
# scan inputs are held, and the unread inputs of LIBERTY_UNREAD reach no gate, so
# neither has an arc.
set rules {
    {smp_*          input  clk_sample  {setup hold}}
    {s_axil_*       input  clk_lite    {setup hold}}
    {m_axis_tready  input  clk_readout {setup hold}}
    {rst_sample_n   input  clk_sample  setup}
    {rst_lite_n     input  clk_lite    setup}
    {rst_readout_n  input  clk_readout setup}
    {clk_*          input  {}          {}}
    {scan_en        input  {}          {}}
    {scan_mode      input  {}          {}}
    {scan_in*       input  {}          {}}
    {trig_*         output clk_sample  {{Reg Clk to Q}}}
    {m_axis_*       output clk_readout {{Reg Clk to Q}}}
    {s_axil_*       output clk_lite    {{Reg Clk to Q}}}
    {scan_out*      output *           {{Reg Clk to Q}}}
}
set clocks {clk_lite clk_readout clk_sample}

# Read the model
set file $::env(LIBERTY_FILE)
if {![file exists $file]} {
    puts "check $name: FAIL (no model at $file)"
    exit 1
}
if {[catch {read_liberty $file} message]} {
    puts "check $name: FAIL (cannot read $file: $message)"
    exit 1
}
set cells [get_lib_cells -quiet */scawtite_trg]
if {[llength $cells] != 1} {
    puts "check $name: FAIL ([llength $cells] cells named scawtite_trg in $file, 1 expected)"
    exit 1
}
set cell [lindex $cells 0]
puts "liberty: read [get_full_name $cell] from [file tail $file]"

# Compare the pins with the ports of the pin order
set ports {}
set order [open $::env(LIBERTY_PORTS)]
foreach line [split [read $order] "\n"] {
    if {[string match {#*} $line] || [llength $line] < 3} continue
    lappend ports [lindex $line 2]
}
close $order
set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_full_name $pin }]]
set pins [lmap pin $pins { lindex [split $pin /] end }]
foreach port $ports {
    if {$port ni $pins} {
        problem "no pin for port $port"
    }
}
foreach pin $pins {
    if {$pin ni $ports} {
        problem "pin $pin is no port of the design"
    }
}
puts "liberty: [llength $pins] pins for [llength $ports] ports"

# Check the clock pins
foreach pin [get_lib_pins -of_objects $cell] {
    set pin_name [lindex [split [get_full_name $pin] /] end]
    set is_clock [get_property $pin is_clock]
    if {$is_clock && $pin_name ni $clocks} {
        problem "$pin_name is marked as a clock"
    } elseif {!$is_clock && $pin_name in $clocks} {
        problem "$pin_name is not marked as a clock"
    }
}

# Gather the arcs by pin
set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
    dict lappend arcs [[$arc_set to] name] [list [[$arc_set from] name] [$arc_set role]]
}
puts "liberty: [llength [$cell timing_arc_sets]] arc sets on [dict size $arcs] pins"

# Check the clock tree arcs
foreach clock $clocks {
    set found [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : {}}]
    foreach role {width {min clock tree path} {max clock tree path}} {
        if {[list $clock $role] ni $found} {
            problem "$clock has no $role arc"
        }
    }
}

# Check each port against its rule
set unread $::env(LIBERTY_UNREAD)
set checked 0
foreach pin [get_lib_pins -of_objects $cell] {
    set pin_name [lindex [split [get_full_name $pin] /] end]
    set direction [get_property $pin direction]
    set rule {}
    foreach candidate $rules {
        lassign $candidate pattern rule_direction
        if {[string match $pattern $pin_name] && $rule_direction eq $direction} {
            set rule $candidate
            break
        }
    }
    if {$rule eq {}} {
        problem "no rule for $direction $pin_name"
        continue
    }
    lassign $rule pattern rule_direction clock roles
    if {$pin_name in $unread} {
        set roles {}
    }
    set found [expr {[dict exists $arcs $pin_name] ? [dict get $arcs $pin_name] : {}}]
    foreach role $roles {
        set matched 0
        foreach arc $found {
            lassign $arc from arc_role
            if {$arc_role eq $role && [string match $clock $from] && $from in $clocks} {
                set matched 1
            }
        }
        if {!$matched} {
            problem "$pin_name has no $role arc from [expr {$clock eq {*} ? {a clock} : $clock}]"
        }
    }
    incr checked
}
puts "liberty: $checked pins checked against their rules, [llength $unread] unread inputs"
verdict

# Time the model in a one-instance design
# The arrival at trig_pulse is the clock-to-output from the clk_sample pin. It
# must grow from the fast to the slow corner, which it did not where one session
# wrote several corners.
set wrapper [file join $::env(LIBERTY_WORK) wrapper.v]
set out [open $wrapper w]
puts $out "module liberty_check (clk_sample, data_in, data_out);"
puts $out "  input clk_sample;"
puts $out "  input data_in;"
puts $out "  output data_out;"
puts $out "  scawtite_trg block (.clk_sample(clk_sample), .smp_valid(data_in), .trig_pulse(data_out));"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design liberty_check
create_clock -name clk_sample -period 8.695 [get_ports clk_sample]
set_propagated_clock [all_clocks]
set_input_transition 0.1 [all_inputs]
set_input_delay 0 -clock clk_sample [get_ports data_in]
set_output_delay 0 -clock clk_sample [get_ports data_out]
set_load 0.06 [get_ports data_out]
set output_path [lindex [find_timing_paths -to [get_ports data_out]] 0]
set input_path [lindex [find_timing_paths -from [get_ports data_in]] 0]
if {$output_path eq "" || $input_path eq ""} {
    problem "no timed path through trig_pulse or smp_valid"
    verdict
}
set clock_to_output [get_property $output_path arrival]
set setup_required [expr {8.695 - [get_property $input_path required]}]
puts [format "liberty: clk_sample to trig_pulse %.3f ns, smp_valid setup %.3f ns" $clock_to_output $setup_required]

# Compare with the next faster corner
if {[info exists ::env(LIBERTY_FASTER)] && $::env(LIBERTY_FASTER) ne ""} {
    set faster [open $::env(LIBERTY_FASTER)]
    lassign [gets $faster] faster_corner faster_output
    close $faster
    if {![string is double -strict $faster_output]} {
        problem "cannot read the figures of the faster corner in $::env(LIBERTY_FASTER)"
    } elseif {$clock_to_output <= $faster_output} {
        problem [format "clock-to-output %.3f ns at %s is not above %.3f ns at %s" \
            $clock_to_output $corner $faster_output $faster_corner]
    } else {
        puts [format "liberty: clock-to-output above the %.3f ns at %s" $faster_output $faster_corner]
    }
    verdict
}
set figures [open $::env(LIBERTY_FIGURES) w]
puts $figures [format "%s %.4f %.4f" $corner $clock_to_output $setup_required]
close $figures
puts "check $name: PASS ([llength $pins] pins, [llength $clocks] clocks, arcs as expected)"
