# Floorplan geometry
# Sizes in microns. Flow hooks are sourced inside a procedure, so the settings
# live in the global namespace. The macros are found by their masters, the rest follows
# from the core that the outline gives.

set ::plan_bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set ::plan_table_master RM_IHPSG13_1P_256x64_c2_bm_bist
set ::plan_pin_channel 120.0
set ::plan_pair_gap 40.0
set ::plan_column_gap 20.0
set ::plan_spine_gap 100.0
set ::plan_mouth 50.0
set ::plan_pin_inset 20.0
set ::plan_halo 10.0
set ::plan_min_free_spine 400.0
set ::plan_scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Find macros
proc plan_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc plan_micron {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Snap to the placement grid
# Macros start on a site and on a row, which are also on the manufacturing grid.
proc plan_snap {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# Compute the plan
proc plan_geometry {} {
    global plan_bank_master plan_table_master plan_pin_channel plan_pair_gap
    global plan_column_gap plan_spine_gap plan_min_free_spine plan_pin_inset
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set llx [plan_micron [$core xMin]]
    set lly [plan_micron [$core yMin]]
    set urx [plan_micron [$core xMax]]
    set ury [plan_micron [$core yMax]]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_width [plan_micron [$site getWidth]]
    set row_height [plan_micron [$site getHeight]]

    set db [ord::get_db]
    set bank [$db findMaster $plan_bank_master]
    set table [$db findMaster $plan_table_master]
    set bank_width [plan_micron [$bank getWidth]]
    set bank_height [plan_micron [$bank getHeight]]
    set table_width [plan_micron [$table getWidth]]
    set table_height [plan_micron [$table getHeight]]

    # Place the two bank columns against the east edge
    set east_x [plan_snap [expr {$urx - $bank_width}] $llx $site_width]
    set west_x [plan_snap [expr {$east_x - $plan_column_gap - $bank_width}] $llx $site_width]

    # Stack two facing pairs in each column, centred in the core
    set column_height [expr {4 * $bank_height + 2 * $plan_pin_channel + $plan_pair_gap}]
    if {$column_height > $ury - $lly} {
        error "plan: bank columns need $column_height um, the core is [expr {$ury - $lly}] um tall"
    }
    set base [plan_snap [expr {$lly + ($ury - $lly - $column_height) / 2}] $lly $row_height]
    set rows {}
    set y $base
    foreach {orient step} [list MX $plan_pin_channel R0 $plan_pair_gap MX $plan_pin_channel R0 0] {
        lappend rows [list $y $orient]
        set y [plan_snap [expr {$y + $bank_height + $step + $row_height - 1e-3}] $lly $row_height]
    }

    # Put the state table in the spine, beside the columns, pins facing south
    set table_x [plan_snap [expr {$west_x - $plan_spine_gap - $table_width}] $llx $site_width]
    set middle [expr {([lindex $rows 1 0] + $bank_height + [lindex $rows 2 0]) / 2}]
    set table_y [plan_snap [expr {$middle - $table_height / 2}] $lly $row_height]
    set free_spine [expr {$table_x - $llx}]
    if {$free_spine < $plan_min_free_spine} {
        error "plan: only $free_spine um of the spine stay free beside the state table"
    }

    return [dict create core [list $llx $lly $urx $ury] site_width $site_width row_height $row_height \
        bank_size [list $bank_width $bank_height] table_size [list $table_width $table_height] \
        columns [list $west_x $east_x] rows $rows table [list $table_x $table_y R0] \
        spine [list $llx [expr {$west_x - $plan_pin_inset}]] free_spine $free_spine]
}
