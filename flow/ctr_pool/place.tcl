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
set row_channel_blockages {}
foreach {x1 x2} [list $bank_west_x [expr {$die_width - $margin_x}]] {
  set box [list $x1 [lindex $row_channel 0] $x2 [lindex $row_channel 1]]
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[lmap v $box {ord::microns_to_dbu $v}]]
  $blockage setMaxDensity 55
  lappend row_channel_blockages $blockage
  puts "partial blockage at 55%: $box"
}
proc remove_row_channel_blockages {args} {
  foreach blockage $::row_channel_blockages {
    odb::dbBlockage_destroy $blockage
  }
  set ::row_channel_blockages {}
  trace remove execution detailed_placement enter remove_row_channel_blockages
}
trace add execution detailed_placement enter remove_row_channel_blockages
