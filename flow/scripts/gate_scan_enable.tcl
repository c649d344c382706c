# Scan enable of clock gates

set block [ord::get_db_block]
set gate_master sg13g2_slgcp_1

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan enable: no net on a port scan_en"
}
set scan_enable [$port getNet]

# Find the gates and their scan enables
set gates 0
set moves {}
set faults {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} continue
    incr gates
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {$net eq $scan_enable} continue
    if {$net eq "NULL"} {
        lappend moves [list $pin NULL]
        continue
    }

    # Accept a tie-low driver only
    # scan_en is low in functional mode, so a gate moved off a tie-low cell
    # works as before. A gate tied high or driven by logic would not, and
    # stops the script before anything is changed.
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    if {[llength $ports]} {
        lappend faults "[$inst getName] SCE is on port [join $ports {, }]"
    } elseif {[llength $drivers] != 1} {
        lappend faults "[$inst getName] SCE is on net [$net getName] with [llength $drivers] drivers"
    } elseif {[[[[lindex $drivers 0] getInst] getMaster] getName] ne "sg13g2_tielo"} {
        set driver [[lindex $drivers 0] getInst]
        lappend faults "[$inst getName] SCE is driven by [[$driver getMaster] getName] [$driver getName]"
    } else {
        lappend moves [list $pin [[lindex $drivers 0] getInst]]
    }
}
if {$gates == 0} {
    error "scan enable: no $gate_master in the design"
}

# Stop on any other structure before the database is touched
foreach fault $faults {
    puts "scan enable: $fault"
}
if {[llength $faults]} {
    error "scan enable: [llength $faults] of $gates gates neither on scan_en nor on a tie-low cell"
}
set on_scan [expr {$gates - [llength $moves]}]
puts "scan enable: $gates gates, $on_scan on scan_en already"

# Move the gates onto scan_en
set ties {}
foreach move $moves {
    lassign $move pin tie
    if {$tie ne "NULL" && [lsearch -exact $ties $tie] < 0} {
        lappend ties $tie
    }
    $pin disconnect
    $pin connect $scan_enable
}

# Remove tie cells left without loads
set removed 0
foreach tie $ties {
    set net [[$tie findITerm L_LO] getNet]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
}
set moved [llength $moves]
puts [format "scan enable: %d %s moved onto scan_en, %d tie %s removed, %d kept for other loads" \
    $moved [expr {$moved == 1 ? "gate" : "gates"}] $removed [expr {$removed == 1 ? "cell" : "cells"}] \
    [expr {[llength $ties] - $removed}]]
