# Wire parasitics for estimation
# With KIT_UPDATE=1 the capacitance of Metal1 to Metal5 and of the average signal
# and clock wire is scaled as the kit's late update asks.

set platform_rc [file join $::env(PLATFORM_DIR) setRC.tcl]

# Keep the via resistance of the technology LEF
# The platform's file sets every cut to a tenth of the LEF's value (2 ohm for
# 20 ohm on Via1 to Via4), and the detailed placement step sources it again on
# its own. Sign-off extracts with the LEF's values, and a long net with 160 vias
# then read 2.6 times the resistance that the router saw. The values are read
# from the LEF itself, since a database may already hold the platform's.
proc keep_cut_resistance {} {
    set layer ""
    set cut 0
    set lef [open $::env(TECH_LEF)]
    foreach line [split [read $lef] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    close $lef
}

if {![info exists ::env(KIT_UPDATE)] || $::env(KIT_UPDATE) ne "1"} {
    source $platform_rc
    keep_cut_resistance
    return
}

# Scale the platform's values
set scale $::env(KIT_UPDATE_CAP_SCALE)
set scaled_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set rc_file [open $platform_rc]
foreach line [split [read $rc_file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    set command [lindex $words 0]
    if {$command ni {set_layer_rc set_wire_rc}} {
        continue
    }
    set at [lsearch -exact $words -capacitance]
    set layer_at [lsearch -exact $words -layer]
    set layer [expr {$layer_at >= 0 ? [lindex $words $layer_at+1] : ""}]
    if {$at >= 0 && ($command eq "set_wire_rc" || $layer in $scaled_layers)} {
        lset words $at+1 [expr {[lindex $words $at+1] * $scale}]
    }
    puts "kit update: $words"
    {*}$words
}
close $rc_file
keep_cut_resistance
