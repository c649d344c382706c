# SRAM clock pins
# Every SRAM clock pin leaves its clock net while the trees are built, so the
# tree builder puts no SRAM on a branch of its own. After the tree each pin joins
# a leaf that clocks the registers on its port (cts_repair.tcl).

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::sram_clock_pins [list $inst $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins set aside for the tree"

# Aim the tree at the clock-pin slew of sign-off
set_max_transition $::env(CLOCK_SLEW_SLOW) -clock_path [all_clocks]

# Take the small clock gates out of the tree
# Each gate named by CTS_LEAF_GATES drives a few registers. Left in place, the tree builder
# hangs it at the level of its leaf buffers and puts a buffer behind it, which
# adds a level to the whole tree and moves the mean clock arrival about 0.25 ns
# later. So the gate's registers are moved onto its clock input while the tree
# is built, and the gate goes back between its leaf and its registers after it
# (cts_repair.tcl).
set ::lifted_gates {}
if {[info exists ::env(CTS_LEAF_GATES)] && $::env(CTS_LEAF_GATES) ne ""} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set lifted 0
        foreach pattern $::env(CTS_LEAF_GATES) {
            if {[string match $pattern [$inst getName]]} {
                set lifted 1
            }
        }
        if {!$lifted} continue
        set clock_iterm [$inst findITerm CLK]
        set gated_net [[$inst findITerm GCLK] getNet]
        set clock_net [$clock_iterm getNet]
        set sinks {}
        foreach iterm [$gated_net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                lappend sinks $iterm
            }
        }
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $clock_net
        }
        $clock_iterm disconnect
        lappend ::lifted_gates [list $inst $clock_net $gated_net $sinks]
        incr moved [llength $sinks]
    }
    puts "cts: [llength $::lifted_gates] clock gates taken out of the tree, $moved registers on their clocks"
}
