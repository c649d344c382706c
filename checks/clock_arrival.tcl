# Mean clock arrival at one corner

set corner $::env(ARRIVAL_CORNER)
set clocks {clk_sample clk_lite clk_readout}

proc give_up {text} {
    puts "clock_arrival: $::corner FAIL ($text)"
    exit 1
}

# Check the inputs
set layout $::env(ARRIVAL_LAYOUT)
set spef $::env(ARRIVAL_SPEF)
set sdc $::env(ARRIVAL_SDC)
set lefs $::env(ARRIVAL_LEFS)
set libraries $::env(ARRIVAL_LIBS)
if {![llength $lefs] || ![llength $libraries]} {
    give_up "no LEF or no Liberty named"
}
foreach file [concat $lefs $libraries [list $layout $spef $sdc]] {
    if {![file readable $file]} {
        give_up "no file at $file"
    }
}

# Check that every view is of this corner
# Only one corner is loaded, because with several the views mix slow and fast
# delays. The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set sram_corner [string map {m40C m55C} $corner]
foreach library $libraries {
    if {![string match *_$corner.lib $library] && ![string match *_$sram_corner.lib $library]} {
        give_up "[file tail $library] is not a view of $corner"
    }
}
if {![string match *$corner.spef $spef]} {
    give_up "[file tail $spef] is not the parasitics of $corner"
}
puts "clock_arrival: $corner, [file tail $layout], [file tail $spef]"

# Read this corner's views and the layout
set reading [catch {
    foreach lef $lefs {
        read_lef $lef
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_def $layout
} message]
if {$reading || [ord::get_db_block] eq "NULL"} {
    give_up "cannot read $layout: $message"
}

# Read the functional constraints against the built tree
# The clock periods come from the level's settings in the environment.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    give_up "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        give_up "the constraints create no clock $clock"
    }
    puts [format "clock_arrival: %s period %.3f ns" $clock [get_property [get_clocks $clock] period]]
}

# Count the loads on the net of a pin or port
proc load_count {name} {
    set block [ord::get_db_block]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [[sta::sta_to_db_pin [lindex $pin 0]] getNet]
    } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
        set net [$port getNet]
    } else {
        give_up "no pin or port $name"
    }
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

# Read sign-off's parasitics of this corner
# They are read after the constraints, because a load set later is timed wrongly
# until the SPEF is read again. A driver that the SPEF leaves out must drive no
# load, like an unused SRAM output or an unread port. Otherwise the SPEF belongs
# to another layout.
if {[catch {read_spef $spef} message]} {
    give_up "cannot read $spef: $message"
}
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $listing -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $listing -> partial]} {
    give_up "no annotation count in: [string range [string trim $listing] 0 200]"
}
if {$partial} {
    give_up "$partial drivers partially annotated by $spef"
}
set listed 0
foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "Found *" $name]} continue
    if {[load_count $name]} {
        give_up "$spef leaves out the net of $name, which has loads"
    }
    incr listed
}
if {$listed != $unannotated} {
    give_up "$listed of $unannotated unannotated drivers listed"
}
puts "clock_arrival: $unannotated drivers without parasitics, none with a load"

# Apply a test edit
if {[info exists ::env(ARRIVAL_EDIT)] && $::env(ARRIVAL_EDIT) ne ""} {
    puts "clock_arrival: applying $::env(ARRIVAL_EDIT)"
    source $::env(ARRIVAL_EDIT)
}

# Measure each clock
# mean_clock_arrival is 0 where the clock reaches no register of a built tree.
foreach clock $clocks {
    set mean [mean_clock_arrival $clock]
    if {![string is double -strict $mean] || $mean <= 0.0} {
        give_up "no mean arrival of $clock: '$mean'"
    }
    puts [format "arrival: %s %s %.4f" $clock $corner $mean]
}
