# Profile tables
#
# The four tables form a 2 x 2 block in the middle, back to back. The west pair faces
# west and serves pipelines 0 and 2, the east pair faces east and serves 1 and 3. The
# channels above, between and below the two rows carry the descriptors that cross to
# the east pair and the west pair's slots on their way to the east edge. Each table's
# read data pins (the low 12.3 um of its pin edge) face its own pipeline's stripe.
# The tables block M1 to M4, and M5 runs north-south, so every east-west wire must
# pass through the channels. The middle channel also carries the staging register's
# buses to and from all four tables (256 bits out, 4 x 256 back), so it gets the
# most room: equal channels of 31 um overflowed by about 37,000 at global route.
set table_master fakeram7_64x256
set table_halo_pins 3.240
set table_halo 0.540
set tap_step 40

set master [[ord::get_db] findMaster $table_master]
set table_width [microns [$master getWidth]]
set table_height [microns [$master getHeight]]
set outer_channel 18.0
# The tables stand at the same place between the M5 supply straps in both revisions.
# Centred in revision B's narrower outline (4.320 um west of revision A's place), the
# east pair's pin edge stood 1.26 um from a strap pair and its stacks, where revision A
# has 2.13 um; revision B's router then ended with 185 violations, most of them between
# that edge and the pair, at the lowest read-data pins (revision B, run 2). Revision B
# therefore moves the block by whole strap pitches from revision A's centred place,
# as many as come nearest its own centre.
source flow/partition_grid.tcl
set full_width [expr {$index_width + [dict get $revision_cut $::env(REV)]}]
set full_block_x [snap [expr {($full_width - 2 * $table_width) / 2}] 0.054]
set pitches [expr {round(($full_width - $index_width) / 2.0 / $strap_pitch)}]
set block_x [format %.3f [expr {$full_block_x - $pitches * $strap_pitch}]]
puts "table block at x $block_x ($pitches strap pitches west of revision A's centred place)"
set north_y [snap [expr {$index_height - $outer_channel - $table_height}] 0.270]
set south_y [snap $outer_channel 0.270]

# pipeline: column, row, orientation
set table_spots {
  0 west north MX
  1 east north MY
  2 west south MX
  3 east south MY
}

set row_keepouts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] != $table_master} {
    continue
  }
  if {![regexp {pipe([0-3])} [$inst getName] -> pipe]} {
    error "cannot tell the pipeline of [$inst getName]"
  }
  lassign [lrange $table_spots [expr {$pipe * 4 + 1}] [expr {$pipe * 4 + 3}]] column row orient
  set x [expr {$column == "west" ? $block_x : $block_x + $table_width}]
  set y [expr {$row == "north" ? $north_y : $south_y}]
  place_block [$inst getName] $x $y $orient
  set box [block_box $inst]
  if {$column == "west"} {
    lappend row_keepouts [grow_box $box $table_halo_pins $table_halo 0 $table_halo]
  } else {
    lappend row_keepouts [grow_box $box 0 $table_halo $table_halo_pins $table_halo]
  }
  puts "table [$inst getName] at [lrange $box 0 1] $orient"
}
cut_rows_around $row_keepouts 1.0

# Pins
#
# Pipeline pins on the west edge on M4, at the top's west pins in the top's pin map.
# Each pipeline's lanes leave on the east edge beside its stripe, and the credit and
# table ports in the middle of that edge. Clock, reset and scan pins are on the north
# edge, on M5 clear of the straps.
source flow/pipe_pins.tcl
# The top's outline is read in an interpreter of its own, so that its names stay apart
# from the index's.
set outline [interp create]
$outline eval [list set rev $::env(REV)]
$outline eval {source flow/ctr_pool/outline.tcl}
place_pin_map west [$outline eval {set margin_y}]
interp delete $outline

set stripe [expr {$index_height / 4.0}]
set shared [concat lane_group credit_release\[0\] credit_release\[1\] credit_stall credit_open \
  tbl_valid tbl_ready [bus_bits tbl_op 2] [bus_bits tbl_word 3] [bus_bits tbl_strb 4] \
  [bus_bits tbl_wdata 32] [bus_bits tbl_pipe 2] [bus_bits tbl_entry 6] tbl_done \
  [bus_bits tbl_rdata 32] swept]
set east_spots {}
for {set pipe 0} {$pipe < 4} {incr pipe} {
  set names {}
  for {set slot 0} {$slot < 4} {incr slot} {
    set lane [expr {4 * $pipe + $slot}]
    lappend names "lane_valid\[$lane\]" "lane_drop\[$lane\]"
    for {set bit 0} {$bit < 11} {incr bit} {
      lappend names "lane_index\[[expr {11 * $lane + $bit}]\]"
    }
  }
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend names "lane_len\[[expr {14 * $pipe + $bit}]\]"
  }
  set top [expr {$index_height - $pipe * $stripe - 1.0}]
  set bottom [expr {$index_height - ($pipe + 1) * $stripe + 1.0}]
  # pipelines 1 and 2 leave room at the middle for the shared ports
  if {$pipe == 1} {
    set bottom [expr {$bottom + 8.0}]
  } elseif {$pipe == 2} {
    set top [expr {$top - 8.0}]
  }
  set east_spots [concat $east_spots [spread_on_tracks [lreverse $names] $bottom $top 0.012 0.048 {}]]
}
set middle [expr {$index_height / 2}]
set east_spots [concat $east_spots [spread_on_tracks $shared [expr {$middle - 8.0}] [expr {$middle + 8.0}] 0.012 0.048 {}]]
place_edge_pins east M4 $east_spots

set north [concat clk rst_n scan_en test_mode [bus_bits scan_in 2] [bus_bits scan_out 2]]
set center [expr {$index_width / 2}]
place_edge_pins north M5 [spread_on_tracks $north [expr {$center - 3.0}] [expr {$center + 3.0}] 0.012 0.048 \
  [strap_spans $index_width]]
