# Counter memories
#
# Each sub-bank's two memories stand in a column at the east side of its slice, stacked
# against the far edge, with their pins (west edge, M4) facing the slice's logic. The
# column splits the slices above the pin band, and a blockage below it splits the band.
set memory_master fakeregfile_128x64
set memory_halo_pins 1.080
set memory_halo 0.540
set tap_step 40

proc sub_bank_memories {master} {
  set memories [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != $master} {
      continue
    }
    set name [$inst getName]
    if {![regexp {sub[^0-9]*([0-9]+)} $name -> sub]} {
      error "cannot tell the sub-bank of $name"
    }
    dict lappend memories $sub $name
  }
  return $memories
}

set memories [sub_bank_memories $memory_master]
set row_keepouts {}
set slice_blockages {}
dict for {sub names} $memories {
  set column_x [expr {($sub + 1) * $slice_width - [microns [[[ord::get_db] findMaster $memory_master] getWidth]]}]
  set top $bank_height
  foreach name [lsort -dictionary $names] {
    set height [microns [[[ord::get_db] findMaster $memory_master] getHeight]]
    set inst [place_block $name $column_x [expr {$top - $height}] R0]
    set top [expr {$top - $height}]
    set box [block_box $inst]
    lappend row_keepouts [grow_box $box $memory_halo_pins $memory_halo $memory_halo 0]
    puts "memory $name at [lrange $box 0 1]"
  }
  if {$sub < 3} {
    set split_x [expr {($sub + 1) * $slice_width}]
    lappend slice_blockages [list [expr {$split_x - 0.27}] 3.0 [expr {$split_x + 0.27}] $top]
  }
}
cut_rows_around $row_keepouts 1.0

foreach blockage $slice_blockages {
  create_blockage -region $blockage
}

# Pins
#
# Every pin is on the south edge, on M5 tracks clear of the grid's M5 straps. Each slice's
# stretch holds its sub-bank's update port and a quarter of the shared ports, and the
# clock, reset and scan pins sit in the middle.
source flow/partition_grid.tcl

proc sub_bank_ports {sub} {
  set ports [list "upd_valid\[$sub\]" "upd_credit\[$sub\]"]
  foreach {name width} {upd_entry 7 upd_bytes 16 upd_pkts 3} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend ports "${name}\[[expr {$sub * $width + $bit}]\]"
    }
  }
  return $ports
}

set shared [concat rc_valid [bus_bits rc_sub 2] [bus_bits rc_entry 7] rc_done swept \
  [bus_bits rc_bytes 64] [bus_bits rc_pkts 64]]
set middle [concat clk rst_n scan_en test_mode [bus_bits scan_in 2] [bus_bits scan_out 2]]
set share [expr {int(ceil([llength $shared] / 4.0))}]
set pitch 0.048
set blocked [strap_spans $bank_width]

set spots {}
for {set sub 0} {$sub < 4} {incr sub} {
  set names [concat [sub_bank_ports $sub] [lrange $shared [expr {$sub * $share}] [expr {($sub + 1) * $share - 1}]]]
  set first [expr {$sub * $slice_width + 0.6}]
  set last [expr {($sub + 1) * $slice_width - 0.6}]
  if {$sub == 1} {
    set last [expr {$last - 2.0}]
  } elseif {$sub == 2} {
    set first [expr {$first + 2.0}]
  }
  set spots [concat $spots [spread_on_tracks $names $first $last 0.012 $pitch $blocked]]
}
set center [expr {$bank_width / 2}]
set spots [concat $spots [spread_on_tracks $middle [expr {$center - 1.8}] [expr {$center + 1.8}] 0.012 $pitch $blocked]]
place_edge_pins south M5 $spots
