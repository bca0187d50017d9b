# Bank outline
#
# 1,600 sites by 324 rows (86.400 x 87.480 um), four slices of 400 sites (21.600 um), one
# for each sub-bank, running from the pin edge (south) to the far side. The height is set
# by the two stacked memories (67.2 um) and the pin band, and the width by the cells:
# 1,451 um2 of cells and taps and 2,247 um2 of memories fill 50% of this core at
# placement, and the tree and the memories' hold buffers bring it to about 54%. The
# width is a multiple of 1.728 um, so the top can put every bank origin on both the
# site grid and the track grid.
set bank_width 86.400
set bank_height 87.480
set slice_width [expr {$bank_width / 4}]

# The core stops one row short of the south and north edges. A rail on the die edge
# loses its vias to the straps (PDN-0195) and would float.
set die_area [list 0 0 $bank_width $bank_height]
set core_area [list 0 0.270 $bank_width [expr {$bank_height - 0.270}]]
