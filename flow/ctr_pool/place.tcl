set max_layer M7
# The partitions count as used area, so the top's own repair needs a high ceiling.
set max_utilization 95
# Scan and reset nets cross the die from the north pins to the far banks, and the
# margin's port buffers are sized up for them.
set long_wires {-max_wire_length 60}
set port_buffers_fixed 0
# Twelve skid slots and the head's data each have their own clock gate.
set scan_by_clock_net 1

# Row channel at 55% density
#
# Placed at full density, the row channel held the bank-facing logic, and the routing
# estimate overflowed by 13,939 around it, 8,432 of that on M6 over the banks beside it,
# where the M8 straps' vias leave three M6 tracks a gcell. A partial blockage at 55% over
# the row channel sends part of that logic to the strips and the column channel. The
# detailed placer takes a partial blockage as a full one (DPL-0036), so the blockages go
# once global placement and repair are done, just before the first legalization.
source flow/ctr_pool/outline.tcl
set partial_blockages {}
foreach {x1 x2} [list $bank_west_x [expr {$die_width - $margin_x}]] {
  set box [list $x1 [lindex $row_channel 0] $x2 [lindex $row_channel 1]]
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[lmap v $box {ord::microns_to_dbu $v}]]
  $blockage setMaxDensity 55
  lappend partial_blockages $blockage
  puts "partial blockage at 55%: $box"
}
proc remove_partial_blockages {args} {
  foreach blockage $::partial_blockages {
    odb::dbBlockage_destroy $blockage
  }
  set ::partial_blockages {}
  trace remove execution detailed_placement enter remove_partial_blockages
}
trace add execution detailed_placement enter remove_partial_blockages

# M5 over the partitions
# A partition's view keeps only a ring of M5 obstruction along its edges (flow/abstract.tcl),
# so the top blocks the rest of the partition's M5 here, strip by strip between its supply
# straps, which stay free for the grid's vias.
set ring 0.5
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set straps {}
  foreach supply {VDD VSS} {
    foreach mpin [[$master findMTerm $supply] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M5"} {
          continue
        }
        switch [$inst getOrient] {
          R0 - MX {
            lappend straps [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]]
          }
          R180 - MY {
            lappend straps [list [expr {[$box xMax] - [$shape xMax]}] [expr {[$box xMax] - [$shape xMin]}]]
          }
          default {
            error "[$inst getName]: orientation [$inst getOrient] not handled"
          }
        }
      }
    }
  }
  set ring_dbu [ord::microns_to_dbu $ring]
  set x1 [expr {[$box xMin] + $ring_dbu}]
  set y1 [expr {[$box yMin] + $ring_dbu}]
  set x2 [expr {[$box xMax] - $ring_dbu}]
  set y2 [expr {[$box yMax] - $ring_dbu}]
  set left $x1
  set count 0
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap strap_left strap_right
    if {$strap_left > $left} {
      odb::dbObstruction_create [ord::get_db_block] $m5 $left $y1 [expr {min($strap_left, $x2)}] $y2
      incr count
    }
    set left [expr {max($left, $strap_right)}]
  }
  if {$left < $x2} {
    odb::dbObstruction_create [ord::get_db_block] $m5 $left $y1 $x2 $y2
    incr count
  }
  puts "[$inst getName]: $count M5 obstructions between [llength $straps] supply straps"
}
