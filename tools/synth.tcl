# Synthesis of scawtite_trg
# Inputs come from the environment, set by tools/tools.mk.

set_thread_count $::env(SYNTH_THREADS)

# Read libraries
# The standard cells come first, because the first Liberty sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Bar cells
set barred $::env(SYNTH_DONT_USE)
if {$::env(KIT_UPDATE) eq "1"} {
    set list_file [open $::env(KIT_UPDATE_DONT_USE)]
    foreach line [split [read $list_file] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend barred $line
        }
    }
    close $list_file
    puts "synthesis: kit update on, barred cells: $barred"
}

# Free the clock gate cell where synthesis infers gates
# The platform bars the scan gate from mapping, which would leave nothing to
# infer with.
set gate_cell [expr {[info exists ::env(SYNTH_CLOCK_GATE_CELL)] ? $::env(SYNTH_CLOCK_GATE_CELL) : ""}]
if {$gate_cell ne ""} {
    set barred [lsearch -all -inline -not -exact $barred $gate_cell]
}
set_dont_use $barred

# Keep registers as written
# Constant and equal registers stay, so the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Read the design
foreach source $::env(SYNTH_SOURCES) {
    read_rtl $source
}
read_rtl -top $::env(SYNTH_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis margin
# The estimate of synthesis reads long carry and XOR chains as faster than the
# routed layout does. SYNTH_LATE_DERATE replaces the late derate of the
# constraints on cells and wires, so that such chains are built shallower; the
# SRAMs keep the constraints' derate, since their read time can't be shortened.
if {[info exists ::env(SYNTH_LATE_DERATE)] && $::env(SYNTH_LATE_DERATE) ne ""} {
    set_timing_derate -late $::env(SYNTH_LATE_DERATE) -cell_delay
    set_timing_derate -late $::env(SYNTH_LATE_DERATE) -net_delay
    set_timing_derate -late 1.05 -cell_delay [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    puts "synthesis: late derate $::env(SYNTH_LATE_DERATE), SRAMs 1.05"
}

# Keep clock gates
# A gate that is always enabled in one mode would otherwise be swept.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Keep the reset bypass multiplexers
# Restructured, the bypass gains a path from the reset pin that scan_mode does not block.
set bypasses [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]
puts "synthesis: [llength $bypasses] reset bypass multiplexers kept"
if {[llength $bypasses]} {
    set_dont_touch $bypasses
}

# Infer clock gates
# Registers named in SYNTH_CLOCK_GATE_EXCEPT keep their multiplexers: their
# enables are late, or they load on nearly every cycle.
if {$gate_cell ne ""} {
    set gating [list -cells $gate_cell -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)]
    if {[info exists ::env(SYNTH_CLOCK_GATE_EXCEPT)] && [string trim $::env(SYNTH_CLOCK_GATE_EXCEPT)] ne ""} {
        lappend gating -except $::env(SYNTH_CLOCK_GATE_EXCEPT)
    }
    set_clock_gating {*}$gating
    puts "synthesis: clock gating with $gating"
}

set effort [expr {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne "" ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort

# Write results
report_results
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.txt
report_design_area > $::env(SYNTH_REPORTS)/synth_area.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.txt
write_register_record $::env(SYNTH_REPORTS)/synth_registers.tsv
write_netlist $::env(SYNTH_NETLIST)
