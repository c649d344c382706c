# Fill and final views

source [file join [file dirname [info script]] steps.tcl]
set work $::env(ECO_WORK)
set started [clock seconds]
file delete -force $::env(ECO_FIGURES)
read_design $::env(ECO_IN_DB)
set block [ord::get_db_block]

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Check the layout
set left [banned_count]
if {$left} {
    error "eco: $left banned instances are left"
}
set antennas [check_antennas]
note_figure "final: $left banned instances, $antennas antenna violations"
read_extracted_parasitics $work/final
report_figures "final:"

# Count the hold cells
set dbu [$block getDbUnitsPerMicron]
set hold_cells 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $::env(HOLD_PATTERN) [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
note_figure [format "final: %d hold cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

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
write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
write_verilog -remove_cells $physical $::env(ECO_NETLIST)
write_sdc $::env(ECO_SDC)
note_figure "final: took [expr {[clock seconds] - $started}] s"
