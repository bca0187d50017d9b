# Partitions
#
# Banks 0 and 1 form the north row, 2 and 3 the south row, west to east. The north row
# keeps its pins on its south edge, and the south row is mirrored (MX), so every bank
# faces the row channel. Rows keep a 0.54 um halo from the partitions on every side but
# the index's west edge, whose 1.728 um margin holds the pipeline pins' buffers.
# On the strips' side the halo takes the rail that would lie on the partition's edge: run
# 2's grid reached it with no via outside the partition, it read the worst IR drop of the
# top's rows, and over the index it touched the view's M2 obstruction (a routing short).
set partition_halo 0.540
set tap_step 40

set partitions [list \
  u_index $index_x $margin_y R0 \
  u_bank0 $bank_west_x $bank_north_y R0 \
  u_bank1 $bank_east_x $bank_north_y R0 \
  u_bank2 $bank_west_x $bank_south_y MX \
  u_bank3 $bank_east_x $bank_south_y MX]

set row_keepouts {}
foreach {name x y orient} $partitions {
  set box [block_box [place_block $name $x $y $orient]]
  lassign $box x1 y1 x2 y2
  set left [expr {$x1 <= $margin_x + 0.001 ? 0 : $partition_halo}]
  set right [expr {$x2 >= $die_width - $margin_x - 0.001 ? 0 : $partition_halo}]
  lappend row_keepouts [grow_box $box $left $partition_halo $right $partition_halo]
  puts "partition $name at $x $y $orient"
}
cut_rows_around $row_keepouts 0.5

# Pins
#
# Every pin is placed from the top's pin map. Pipeline pins are on the west edge on M4,
# abutting the index's own pins. Clocks, resets and scan are on the north edge and APB on
# the south edge, on M5 within the west 100 um. No pins on the east edge, which revision B
# gives away.
source flow/pipe_pins.tcl
foreach edge {west north south} {
  place_pin_map $edge
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports missing from the pin map: [lrange $unplaced 0 9] ([llength $unplaced] in all)"
}
