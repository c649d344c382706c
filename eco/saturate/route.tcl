# Detailed route and views of the revision

source [file join [file dirname [info script]] .. steps.tcl]
set work $::env(ECO_WORK)
set started [clock seconds]
file delete -force $::env(ECO_FIGURES)
read_design $::env(REVISION_IN_DB)
set block [ord::get_db_block]

# Route the nets that lost their wires
# The router takes the guides of the incremental global route and leaves
# every routed net as it is unless a new wire needs its room.
detailed_route {*}$::env(ECO_ROUTE_ARGS)
set antennas [check_antennas]
note_figure "routed: $antennas antenna violations"

# Time the routed layout
read_extracted_parasitics $work/routed
report_figures "routed:"
foreach pins {{_31085_/A1 _31083_/A _30153_/A} rebuffer14511/A rebuffer16094/A} {
    report_checks -through [get_pins $pins] -digits 3 -fields {slew cap fanout}
    foreach {side corner} {max slow min fast} {
        with_output_to_variable text {
            report_checks -through [get_pins $pins] -path_delay $side -corner $corner -format end -digits 3
        }
        foreach line [split $text "\n"] {
            if {[regexp {\((VIOLATED|MET)\)} $line]} {
                note_figure "routed: worst $side path through [join $pins {, }]: [regsub -all {\s+} [string trim $line] { }]"
            }
        }
    }
}

# Write the views
# Fill, antenna and tap cells stay out of the netlist, as in the flow's own.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP COVER} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_db $::env(REVISION_DB)
write_def $::env(REVISION_DEF)
write_verilog -remove_cells $physical $::env(REVISION_NETLIST)
write_sdc $::env(REVISION_SDC)
note_figure "routed: took [expr {[clock seconds] - $started}] s"
