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
