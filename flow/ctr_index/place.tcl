# The first detailed route of the index stalled in one spot: the staging registers east of
# the tables' middle, where cells filled 63% of the area after repair (582 hold buffers and
# 523 large drive buffers among them) and 70% of the violations stood. A lower target
# density spreads the cells into the index's empty areas, and routability-driven placement
# inflates the cells where the router's estimate crowds.
set place_density 0.48
lappend timing_driven -routability_driven
# Each pipeline has clock gates for its input, slot, look-up and lane registers.
set scan_by_clock_net 1

# Read-data corners of the tables
#
# The read-data pins fill the low end of each table's pin edge on M4, at every track, and
# the router's last violations all stood where that edge meets the rows under the table:
# placement had put the read-data logic right below the corner. The pin-side row cut runs
# beside the edge only, so blockages of the same width cover the rows past the corner on
# both sides of the edge line. They leave out the taps there, which the placement check
# would otherwise count as outside the rows.
set read_data_keepout 3.240

proc read_data_corner_box {inst margin} {
  lassign [block_box $inst] x1 y1 x2 y2
  set pins_x1 1e9
  set pins_y1 1e9
  set pins_x2 -1e9
  set pins_y2 -1e9
  foreach iterm [$inst getITerms] {
    if {![regexp {^rd_out} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set pins_x1 [expr {min($pins_x1, [microns [$box xMin]])}]
    set pins_y1 [expr {min($pins_y1, [microns [$box yMin]])}]
    set pins_x2 [expr {max($pins_x2, [microns [$box xMax]])}]
    set pins_y2 [expr {max($pins_y2, [microns [$box yMax]])}]
  }
  if {$pins_x1 > $pins_x2} {
    return {}
  }
  set edge [expr {abs($pins_x1 - $x1) < abs($x2 - $pins_x2) ? $x1 : $x2}]
  if {$pins_y1 - $y1 < $y2 - $pins_y2} {
    return [list [expr {$edge - $margin}] [expr {$y1 - $margin}] [expr {$edge + $margin}] $y1]
  }
  return [list [expr {$edge - $margin}] $y2 [expr {$edge + $margin}] [expr {$y2 + $margin}]]
}

# Blocks the rows' sites within the box, all but those of fixed cells; returns the pieces
proc block_row_sites {box} {
  set block [ord::get_db_block]
  lassign $box x1 y1 x2 y2
  set x1 [dbu $x1]
  set y1 [dbu $y1]
  set x2 [dbu $x2]
  set y2 [dbu $y2]
  set fixed {}
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$inst isFixed] && [[$inst getMaster] getType] != "BLOCK" && [$bbox xMax] > $x1 && [$bbox xMin] < $x2 \
      && [$bbox yMax] > $y1 && [$bbox yMin] < $y2} {
      lappend fixed [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  set pieces 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMax] <= $y1 || [$rbox yMin] >= $y2 || [$rbox xMax] <= $x1 || [$rbox xMin] >= $x2} {
      continue
    }
    set spans [list [list [expr {max($x1, [$rbox xMin])}] [expr {min($x2, [$rbox xMax])}]]]
    foreach cell $fixed {
      lassign $cell cx1 cy1 cx2 cy2
      if {$cy2 <= [$rbox yMin] || $cy1 >= [$rbox yMax]} {
        continue
      }
      set next {}
      foreach span $spans {
        lassign $span sx1 sx2
        if {$cx2 <= $sx1 || $cx1 >= $sx2} {
          lappend next $span
          continue
        }
        if {$cx1 > $sx1} {
          lappend next [list $sx1 $cx1]
        }
        if {$cx2 < $sx2} {
          lappend next [list $cx2 $sx2]
        }
      }
      set spans $next
    }
    foreach span $spans {
      odb::dbBlockage_create $block [lindex $span 0] [$rbox yMin] [lindex $span 1] [$rbox yMax]
      incr pieces
    }
  }
  return $pieces
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set box [read_data_corner_box $inst $read_data_keepout]
  if {![llength $box]} {
    continue
  }
  set pieces [block_row_sites $box]
  puts [format "read-data keep-out of %s: x %.3f to %.3f, y %.3f to %.3f, %d blockages" \
    [$inst getName] [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3] $pieces]
}

# Write-data buffers at the west tables
#
# The staging register stands in the east half of the middle channel, towards the shared
# ports, and its 256-bit write data reaches all four tables. On run 9 repair gave each
# bit's west loads a buffer east of u_pipe1's table, and 82 of pipeline 0's write-data
# nets then ran down past that table's read-data corner and through the middle channel.
# In a 14 x 24 um box at the corner, where every remaining routing fault stood, they were
# a third of the buffered nets. A buffer at each west table's pin starts each bit's branch
# there, so the branch runs straight along the middle channel.
set write_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set write_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] != "fakeram7_64x256" || ![regexp {pipe([02])} [$inst getName] -> pipe]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^wd_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    set name "u_pipe${pipe}_write_buffer_$bit"
    set buffer [odb::dbInst_create [ord::get_db_block] $write_buffer_master $name]
    set branch [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm Y] connect $branch
    set pin [$iterm getBBox]
    $buffer setLocation [expr {[$pin xMin] - [dbu 4.0]}] [$pin yMin]
    $buffer setPlacementStatus PLACED
    incr write_buffers
  }
}
puts "write-data buffers at the west tables: $write_buffers"
