# Partition grid: rails, M5 straps and the memories' rails. The supply pins are the straps'
# pieces at the top's drop points (flow/partition_grid.tcl).
source flow/partition_grid.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps
# pdngen draws the straps whole only for a grid with pins; its pins are replaced below.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Memories, whose M4 rails meet the straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_master \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Supply pins at the top's drop points
# The partition's placements in the top come from the top's outline, read in an interpreter
# of its own so that its names stay apart from this level's.
set outline [interp create]
$outline eval [list set rev a]
$outline eval {source flow/ctr_pool/outline.tcl}
switch $::env(LEVEL) {
  ctr_bank {
    set placements [list [list [$outline eval {set bank_north_y}] R0] \
      [list [$outline eval {set bank_south_y}] MX]]
    set partition_height [$outline eval {set bank_height}]
  }
  ctr_index {
    set placements [list [list [$outline eval {set margin_y}] R0]]
    set partition_height [$outline eval {set index_height}]
  }
  default {
    error "no placements in the top for $::env(LEVEL)"
  }
}
interp delete $outline
set block [ord::get_db_block]
if {abs([ord::dbu_to_microns [[$block getDieArea] dy]] - $partition_height) > 1e-6} {
  error "$::env(LEVEL) is [ord::dbu_to_microns [[$block getDieArea] dy]] um high, the top's outline says $partition_height"
}
set m5 [[ord::get_db_tech] findLayer M5]
foreach {net_name sig_type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "pdngen made no $net_name pin"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType $sig_type
  $bterm setIoType INOUT
  $bterm setSpecial
  set bands [drop_bands $net_name $partition_height $placements]
  set pins 0
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} {
        continue
      }
      incr straps
      foreach band $bands {
        set y1 [expr {max([$box yMin], [ord::microns_to_dbu [lindex $band 0]])}]
        set y2 [expr {min([$box yMax], [ord::microns_to_dbu [lindex $band 1]])}]
        # A piece under 0.2 um takes no stack of the top's
        if {$y2 - $y1 < [ord::microns_to_dbu 0.2]} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m5 [$box xMin] $y1 [$box xMax] $y2
        $pin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  if {$straps == 0 || $pins == 0} {
    error "$net_name: $pins supply pins on $straps M5 straps"
  }
  puts "$net_name: $pins supply pins at the top's drop points on $straps M5 straps"
}
