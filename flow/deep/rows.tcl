# Derivative placement rows

source [file join [file dirname [info script]] plan.tcl]

# Stop rows at the macros' keep-out
# No rail segment is left under a keep-out, where it would reach no strap.
cut_rows -halo_width_x $::plan_halo -halo_width_y $::plan_halo

# Leave the bands whole
# The grade clears the strips beyond its columns, which the SRAMs and the die
# edge close off from their pin channels. Here the bands above and below the
# pairs are about 400 um tall and open onto every gap, the east column stands
# against the core's east edge, and each column holds one pair and so one
# channel, so no rows are cut off and none are cleared.
set block [ord::get_db_block]
puts "rows: [llength [$block getRows]] rows after the macros' keep-outs"
