# Top outline
#
# The index runs the full height on the west, and the four banks form a 2 x 2 grid east
# of it, 1.728 um inside the die edge. Between them run the spine (index to west banks),
# the row channel (between the bank rows) and the column channel (between the bank
# columns), which hold all of the top's own logic. The banks came out 93.312 um wide, so
# the spine and the column channel take 29.376 um each. Every partition origin is a
# multiple of 1.728 um, on the 0.054 um site grid and the 0.576 um track grid. Revision B
# gives the east 8.640 um (160 sites) to a neighbour: the banks move west by that much
# with their layout unchanged, and the index becomes that much narrower.
set revision_cut [dict get {a 0 b 8.640} $::env(REV)]
set margin 1.728
set bank_width 93.312
set bank_height 87.480
set index_width [expr {120.960 - $revision_cut}]
set index_height [expr {2 * $bank_height + 12.744}]
set channel 29.376

set die_width [expr {369.792 - $revision_cut}]
set die_height [expr {$index_height + 2 * $margin}]

set index_x $margin
set spine [list [expr {$index_x + $index_width}] [expr {$index_x + $index_width + $channel}]]
set bank_west_x [lindex $spine 1]
set bank_east_x [expr {$die_width - $margin - $bank_width}]
set bank_south_y $margin
set bank_north_y [expr {$margin + $bank_height + 12.744}]
set row_channel [list [expr {$bank_south_y + $bank_height}] $bank_north_y]
set column_channel [list [expr {$bank_west_x + $bank_width}] $bank_east_x]

# The core stops one row short of the south and north edges, to keep the edge rails'
# vias (PDN-0195).
set die_area [list 0 0 $die_width $die_height]
set core_area [list 0 0.270 $die_width [expr {$die_height - 0.270}]]
