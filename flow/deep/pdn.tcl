# Derivative power grid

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

# Lay the standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6

# Lay the Metal5 straps midway between two rails
# A strap over a rail's via landing would cut that rail off the grid, so the
# straps keep the grade's offset of four and a half rows.
set row_height [plan_micron [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -offset [expr {4.5 * $row_height}]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Lay the SRAM grids
# Dense Metal5 straps cross the SRAMs' Metal4 supply pins and meet the
# TopMetal1 straps of the core grid.
foreach master [list $::deep_bank_master $::deep_table_master] {
    define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE \
        -halo {2 2 2 2} -grid_over_boundary
    add_pdn_stripe -grid $master -layer Metal5 -width 2.2 -pitch 10.0 -offset 3.0
    add_pdn_connect -grid $master -layers {Metal4 Metal5}
    add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}
