# Scan flip-flops
# Every flip-flop becomes its scan twin. The test enable joins scan_en, and until
# the chains are stitched each flop shifts its own output back in.

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: port scan_en has no net"
}

# Collect the flip-flops first, since the loop below replaces them
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $::plan_scan_twins $name]} {
        lappend flops $inst
    } elseif {[string match sg13g2_df* $name]} {
        error "scan: [$inst getName] is a $name, which has no scan twin"
    }
}

# Replace each flop
# The masters differ in their pins, so a new instance takes the old one's name
# and nets.
set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $::plan_scan_twins [[$inst getMaster] getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename "${name}_unscanned"
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst

    # Loop the flop on itself until stitching
    set output [$scan findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$scan findITerm SCD] connect [$output getNet]
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"

# Read the constraints again
# Exceptions that named the replaced flops were dropped with them. The flow
# unsets SDC_FILE in its steps, so the path comes under a name of its own.
read_sdc $::env(FUNC_SDC)
