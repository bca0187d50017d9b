# Top outline
#
# The index runs the full height on the west, and the four banks form a 2 x 2 grid east
# of it. Between them run the spine (index to west banks), the row channel (between the
# bank rows) and the column channel (between the bank columns), which hold all of the
# top's own logic. Every partition origin is a multiple of 1.728 um in x, so it is on
# both the 0.054 um site grid and the 0.576 um track grid, and a multiple of 2.16 um in
# y, on the 0.270 um rows and the 0.048 um M4 tracks. That makes the vertical channels
# 10.368 um and the row channel 10.800 um, the widest steps under the 12 um limit.
# Revision B gives the east 8.640 um (160 sites) to a neighbour: the banks move west by
# that much with their layout unchanged, and the index becomes that much narrower.
# A partition reads this outline for its placements, which both revisions share, and names
# the revision in rev.
set revision_cut [dict get {a 0 b 8.640} [expr {[info exists rev] ? $rev : $::env(REV)}]]
set margin_x 1.728
# The top's logic fills the channels, so strips along the south and north edges give it
# room beside the channels' ends: at 2.16 and 4.32 um the first trees at the top could
# not be legalized (DPL-0036) with the skid queue's flops in the column channel.
set margin_y 10.800
set bank_width 86.400
set bank_height 87.480
set channel 10.368
set row_channel_height 10.800
set index_width [expr {120.960 - $revision_cut}]
set index_height [expr {2 * $bank_height + $row_channel_height}]

set die_width [expr {2 * $margin_x + $index_width + 2 * $channel + 2 * $bank_width}]
# The north strip is 2.16 um wider than the south one: with equal margins of 2.16 um the
# rows above the index got no VSS strap that pdngen could reach (PDN-0179).
set margin_north [expr {$margin_y + 2.160}]
set die_height [expr {$margin_y + $index_height + $margin_north}]

set index_x $margin_x
set spine [list [expr {$index_x + $index_width}] [expr {$index_x + $index_width + $channel}]]
set bank_west_x [lindex $spine 1]
set bank_east_x [expr {$die_width - $margin_x - $bank_width}]
set bank_south_y $margin_y
set bank_north_y [expr {$margin_y + $bank_height + $row_channel_height}]
set row_channel [list [expr {$bank_south_y + $bank_height}] $bank_north_y]
set column_channel [list [expr {$bank_west_x + $bank_width}] $bank_east_x]

# The core stops one row short of the south and north edges, to keep the edge rails'
# vias (PDN-0195).
set die_area [list 0 0 $die_width $die_height]
set core_area [list 0 0.270 $die_width [expr {$die_height - 0.270}]]
