# Power grid
# Metal1 rails under the rows, Metal5 straps east to west and TopMetal1 straps
# north to south, with Metal5 straps across every SRAM. TopMetal2 is left to the
# chip, whose straps feed the block where they cross the TopMetal1 straps.

source [file join [file dirname [info script]] plan.tcl]

# Connect supplies
# The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6

# Lay the Metal5 straps midway between two rails
# Metal5 runs parallel to the rails, so a strap joins no rail. Each rail reaches
# TopMetal1 through a via stack with a Metal5 landing 0.62 um tall. A strap over
# that landing leaves the rail without a via and stops the grid, and one nearer
# than 0.24 um breaks the Metal5 spacing. Midway between rails a 2.2 um strap
# clears both landings by 0.48 um. A pair every 75.6 um takes about 8% of the
# Metal5 tracks.
set row_height [plan_micron [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -offset [expr {4.5 * $row_height}]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAM supply pins run north to south on Metal4, most of them only across
# the pin side of the macro. Dense Metal5 straps cross them all and meet the
# TopMetal1 straps of the core grid.
foreach master [list $::plan_bank_master $::plan_table_master] {
    define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE \
        -halo {2 2 2 2} -grid_over_boundary
    add_pdn_stripe -grid $master -layer Metal5 -width 2.2 -pitch 10.0 -offset 3.0
    add_pdn_connect -grid $master -layers {Metal4 Metal5}
    add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}
