# Power grid
# Metal1 rails under the rows and TopMetal1 straps north to south, with Metal5
# straps east to west across every SRAM. TopMetal2 is left to the chip, whose
# straps feed the block where they cross the TopMetal1 straps.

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
# Stack the rails straight up to TopMetal1
# Metal5 straps over the rows leave the rails within 10 um of them without a via
# to TopMetal1 (PDN-0179), so Metal5 carries supply over the SRAMs only.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supply pins run north to south on Metal4, most of them only across
# the pin side of the macro. Dense Metal5 straps cross them all and meet the
# TopMetal1 straps of the core grid.
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE \
        -halo {2 2 2 2} -grid_over_boundary
    add_pdn_stripe -grid $master -layer Metal5 -width 2.2 -pitch 10.0 -offset 3.0
    add_pdn_connect -grid $master -layers {Metal4 Metal5}
    add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}
