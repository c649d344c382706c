# Drop count saturation from spare cells

source [file join [file dirname [info script]] .. steps.tcl]
set work $::env(ECO_WORK)
set started [clock seconds]
file delete -force $::env(ECO_FIGURES)

# Read the grade's routed layout
read_design $::env(REVISION_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "revision: grade layout $::env(REVISION_START_DB), [llength [$block getInsts]] instances"
read_extracted_parasitics $work/grade
report_figures "grade:"

# Tell whether a name is a bit of a bus, with or without escapes and suffix
proc bus_bit {name bus} {
    set plain [string map {\\ {}} $name]
    expr {[regexp {^(.*)\[[0-9]+\](\$.*)?$} $plain -> prefix] && $prefix eq $bus}
}

# Escape the brackets of a bus bit, as the database stores them
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# Find a net and check what drives it
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [escaped $name]]
    }
    if {$net eq "NULL"} {
        error "revision: no net $name"
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "revision: net [$net getName] has no driver"
}

# List the register outputs that a net's logic cone starts from
proc cone_registers {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set driver [net_driver $current]
        set inst [$driver getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            lappend found [$current getName]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return [lsort -unique $found]
}

# List the registers that a net reaches through logic
proc reached_registers {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                lappend found [$inst getName]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Check that a carry term holds count bits alone
proc check_count_term {name count} {
    set registers [cone_registers [find_net $name]]
    foreach register $registers {
        if {![bus_bit $register $count]} {
            error "revision: $name depends on $register, not only on $count"
        }
    }
    note_figure "$name depends on [llength $registers] bits of $count alone"
}

# Check that a net reaches only the given registers
proc check_reach {name patterns} {
    set registers [reached_registers [find_net $name]]
    foreach register $registers {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $register]} {
                set matched 1
            }
        }
        if {!$matched} {
            error "revision: $name reaches $register as well"
        }
    }
    if {![llength $registers]} {
        error "revision: $name reaches no register"
    }
    note_figure "$name reaches [llength $registers] registers, all of [join $patterns {, }]"
}

# Spare cells
# A spare is free while every input sits on its cluster's tie nets and its
# output drives nothing.
set spare_taken {}

proc spare_free {inst} {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            if {$net eq "NULL" || ![regexp "^spare_${cluster}_(low_\[0-9\]+|high)\$" [$net getName]]} {
                return 0
            }
        }
    }
    return [expr {[$inst getName] ni $::spare_taken}]
}

# Find the free spares of each cluster by cell
proc spare_clusters {} {
    set clusters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster] || ![spare_free $inst]} continue
        dict lappend clusters $cluster $inst
    }
    return $clusters
}

# Pick the nearest cluster that has every cell needed
# Distance is counted from the centre of the given registers.
proc nearest_cluster {label anchors masters} {
    set block [ord::get_db_block]
    set sum_x 0.0
    set sum_y 0.0
    foreach name $anchors {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "revision: no instance $name"
        }
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $anchors]}]
    set centre_y [expr {$sum_y / [llength $anchors]}]
    set best ""
    set best_distance Inf
    dict for {cluster insts} [spare_clusters] {
        set counts {}
        set cx 0.0
        set cy 0.0
        foreach inst $insts {
            dict incr counts [[$inst getMaster] getName]
            lassign [$inst getLocation] x y
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
        }
        set enough 1
        foreach master [lsort -unique $masters] {
            set needed [llength [lsearch -all $masters $master]]
            if {![dict exists $counts $master] || [dict get $counts $master] < $needed} {
                set enough 0
            }
        }
        if {!$enough} continue
        set distance [expr {abs($cx / [llength $insts] - $centre_x) + abs($cy / [llength $insts] - $centre_y)}]
        if {$distance < $best_distance} {
            set best $cluster
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "revision: no cluster has free [join $masters {, }]"
    }
    note_figure [format "%s: cluster %s, %.0f um from the centre of its %d cells" $label $best \
        [expr {$best_distance / $::dbu}] [llength $anchors] cells]
    return $best
}

# Take a free spare of one cell from one cluster
proc take_spare {cluster master} {
    foreach inst [dict get [spare_clusters] $cluster] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend ::spare_taken [$inst getName]
            return $inst
        }
    }
    error "revision: no free $master in cluster $cluster"
}

# Move a pin to a net
# Nets of the enable trees are kept from repair, which also bars new pins, so
# the mark is lifted for the move alone.
proc join_net {iterm net} {
    set old [$iterm getNet]
    set kept {}
    foreach candidate [list $old $net] {
        if {$candidate ne "NULL" && [$candidate isDoNotTouch]} {
            $candidate setDoNotTouch 0
            lappend kept $candidate
        }
    }
    $iterm disconnect
    $iterm connect $net
    foreach candidate $kept {
        $candidate setDoNotTouch 1
    }
}

# Connect a spare
# Each pin named gets the net given, which is created when it does not
# exist yet. Pins left out stay on their tie nets. The spare is kept from
# repair before and after.
proc connect_spare {inst pins} {
    set block [ord::get_db_block]
    $inst setDoNotTouch 0
    dict for {pin name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "revision: [$inst getName] has no pin $pin"
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [escaped $name]]
        }
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        join_net $iterm $net
    }
    $inst setDoNotTouch 1
    puts "revision: [$inst getName] ([[$inst getMaster] getName]) [join [lmap {pin name} $pins {string cat $pin=$name}] { }]"
}

# Move one load pin to another net
proc move_load {inst_name pin from to} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "revision: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
        error "revision: $inst_name/$pin is not on $from"
    }
    join_net $iterm [find_net $to]
    puts "revision: $inst_name/$pin moved from $from to $to"
}

# Registers of each count
proc count_registers {count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential] && [bus_bit [$inst getName] $count]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 16} {
        error "revision: $count has [llength $found] registers, not 16"
    }
    return $found
}

# Check the nets that the edits tap
# The carry terms must hold count bits alone, so that gating the enable with
# them closes no loop. Each enable net must reach its count and Gray copy alone.
check_count_term _05725_ status.queue_drop_count
check_count_term _09029_ window_manager.replaced_count
check_count_term _09439_ window_manager.stale_count
check_reach _08845_ {window_manager.replaced_count* window_manager.replaced_gray*}
check_reach _09035_ {window_manager.stale_count* window_manager.stale_gray*}
set queue_enable_pins {_31085_ A1 _31083_ A _30153_ A}
foreach {inst pin} $queue_enable_pins {
    set output [lindex [lmap iterm [[[ord::get_db_block] findInst $inst] getITerms] {
        if {[$iterm isOutputSignal]} {set iterm} else continue }] 0]
    check_reach [[$output getNet] getName] {status.queue_drop_count*}
}

# Time the enables where the edits will gate them
# The same pins are timed again on the routed revision.
foreach pins {{_31085_/A1 _31083_/A _30153_/A} rebuffer14511/A rebuffer16094/A} {
    foreach {side corner} {max slow min fast} {
        with_output_to_variable text {
            report_checks -through [get_pins $pins] -path_delay $side -corner $corner -format end -digits 3
        }
        foreach line [split $text "\n"] {
            if {[regexp {\((VIOLATED|MET)\)} $line]} {
                note_figure "grade: worst $side path through [join $pins {, }]: [regsub -all {\s+} [string trim $line] { }]"
            }
        }
    }
}

# Start the edits
global_route -start_incremental
set before [layout_state]

# DROP_QUEUE
# The carry into bit 14 without the enable (_05725_, NAND of bits 0 to 13)
# and bits 14 and 15 give the all-ones term, which gates the queue-full term
# where it enters the count. Its other load, the queue's own logic, keeps the
# ungated net.
set cluster [nearest_cluster DROP_QUEUE [count_registers status.queue_drop_count] \
    {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1}]
connect_spare [take_spare $cluster sg13g2_nand2_1] {
    A status.queue_drop_count[14] B status.queue_drop_count[15] Y saturate_queue_top_n}
connect_spare [take_spare $cluster sg13g2_nor2_1] {
    A _05725_ B saturate_queue_top_n Y saturate_queue_full}
connect_spare [take_spare $cluster sg13g2_mux2_1] {
    S saturate_queue_full A0 _01919_ X saturate_queue_full_gated}
foreach {inst pin} $queue_enable_pins {
    move_load $inst $pin _01919_ saturate_queue_full_gated
}

# DROP_REPLACED
# The count's own carry into bit 15 (_09029_) and inverted bit 15 (_04561_)
# give the all-ones term, which gates the replace enable ahead of the two
# inverters that fan it out to the count and its Gray copy.
set cluster [nearest_cluster DROP_REPLACED [count_registers window_manager.replaced_count] \
    {sg13g2_nor2_1 sg13g2_mux2_1}]
connect_spare [take_spare $cluster sg13g2_nor2_1] {
    A _09029_ B _04561_ Y saturate_replaced_full}
connect_spare [take_spare $cluster sg13g2_mux2_1] {
    S saturate_replaced_full A0 _08845_ X saturate_replaced_gated}
move_load rebuffer14511 A _08845_ saturate_replaced_gated

# DROP_STALE
# The stale enable also carries the readout reset, so only its discard part
# may be gated: the gate opens while the count is full and the reset is off.
# The all-ones term is built beside the count and inverted onto the long net
# to the gating multiplexer, which sits in the cluster nearest the enable's
# driver.
set cluster [nearest_cluster DROP_STALE [count_registers window_manager.stale_count] \
    {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1}]
connect_spare [take_spare $cluster sg13g2_nand2_1] {
    A _09439_ B window_manager.stale_count[15] Y saturate_stale_full_n}
connect_spare [take_spare $cluster sg13g2_nor2_1] {
    A saturate_stale_full_n B treeinv__01146__net Y saturate_stale_hold}
connect_spare [take_spare $cluster sg13g2_inv_1] {
    A saturate_stale_hold Y saturate_stale_hold_n}
set cluster [nearest_cluster {DROP_STALE enable} {_34444_ rebuffer16094} {sg13g2_mux2_1}]
connect_spare [take_spare $cluster sg13g2_mux2_1] {
    S saturate_stale_hold_n A1 _09035_ X saturate_stale_gated}
move_load rebuffer16094 A _09035_ saturate_stale_gated
note_figure "spares used: [join $spare_taken {, }]"

# Find the touched nets
lassign $before cells nets
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        error "revision: $name was added"
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $cells $name] ne $now} {
        error "revision: $name changed from [dict get $cells $name] to $now"
    }
}
if {[llength [$block getInsts]] != [dict size $cells]} {
    error "revision: a cell was removed"
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}

# Route the touched nets
# Their wires go, and the incremental global route gives them new guides.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note_figure "[dict size $touched] nets touched: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental
write_db $::env(REVISION_OUT_DB)

# Judge the new nets on the global routes
estimate_parasitics -global_routing
free_test_controls
foreach name [lsort [dict keys $touched]] {
    set net [get_nets $name]
    set pins [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $pins]} continue
    report_net -digits 3 $name
}
foreach name {saturate_queue_full_gated saturate_replaced_gated saturate_stale_gated} {
    report_checks -through [get_nets $name] -digits 3 -fields {slew cap fanout}
}
hold_test_controls
foreach name {saturate_queue_full_gated saturate_replaced_gated saturate_stale_gated saturate_queue_full \
              saturate_replaced_full saturate_stale_hold_n} {
    with_output_to_variable text {
        report_checks -through [get_nets $name] -format end -digits 3
    }
    foreach line [split $text "\n"] {
        if {[regexp {\(VIOLATED\)|\(MET\)} $line]} {
            note_figure "global route: worst path through $name: [string trim $line]"
        }
    }
}
note_figure "rewired: took [expr {[clock seconds] - $started}] s"
