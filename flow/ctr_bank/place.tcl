source flow/ctr_bank/outline.tcl
set place_density 0.60
set pin_halo 1.080
set memory_width [microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]

# Slices
#
# Each sub-bank's registers and the logic that feeds them, as far as it feeds no other
# sub-bank, stay in the sub-bank's column west of its memories, from the pin edge to the
# far side. The memories block M2 and M4, so a cell on the wrong side of one pulls
# its nets across it. The column is 13.9 um wide beside the memories' pins, so the sum
# loop's registers land next to the data pins without a guide of their own. Shared
# cells (read-and-clear mux, sweep) go to the pin band under the memories.
set groups {}
for {set sub 0} {$sub < 4} {incr sub} {
  lappend groups "slice$sub" [list "g_sub\\\[$sub\\\]."]
}
set members [cone_groups $groups 40]
for {set sub 0} {$sub < 4} {incr sub} {
  set x1 [expr {$sub * $slice_width + ($sub > 0 ? 0.27 : 0)}]
  set column_right [expr {($sub + 1) * $slice_width - $memory_width - $pin_halo}]
  set top [expr {$bank_height - 0.270}]
  guide_instances "slice$sub" [list $x1 0.270 $column_right $top] [dict get $members "slice$sub"]
}
