# Bank outline
#
# 1,728 sites by 324 rows (93.312 x 87.480 um), four slices of 432 sites (23.328 um), one
# for each sub-bank, running from the pin edge (south) to the far side. The height is set
# by the two stacked memories (67.2 um) and the pin band, and the width by the cells: with
# 8,554 cells (1,238 um2) after synthesis, 28 um slices would leave the bank near 41%
# once the tree and the memories' hold buffers are in, against 54% here. The width is a
# multiple of 1.728 um, so the top can put every bank origin on both the site grid and
# the track grid.
set bank_width 93.312
set bank_height 87.480
set slice_width [expr {$bank_width / 4}]

# The core stops one row short of the south and north edges. A rail on the die edge
# loses its vias to the straps (PDN-0195) and would float.
set die_area [list 0 0 $bank_width $bank_height]
set core_area [list 0 0.270 $bank_width [expr {$bank_height - 0.270}]]
