# Index outline
#
# The index runs the full height of the top on the west, beside the banks' two rows and
# the row channel between them (185.760 um, 2 x 87.480 + 10.800). Its width gives 42%
# with the four profile tables (4 x 1,556 um2) and about 3,300 um2 of cells after scan,
# repair, the tree and hold buffers. Revision B gives up 8.640 um (160 sites) of width
# to the top's neighbour in the east.
set revision_cut [dict create a 0 b 8.640]
set index_width [expr {120.960 - [dict get $revision_cut $::env(REV)]}]
set index_height 185.760

# The core stops one row short of the south and north edges, to keep the edge rails'
# vias (PDN-0195).
set die_area [list 0 0 $index_width $index_height]
set core_area [list 0 0.270 $index_width [expr {$index_height - 0.270}]]
