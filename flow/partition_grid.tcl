# Partition M5 supply straps, which are also the partition's supply pins. Pins on the
# south and north edges keep clear of them.
set strap_width 0.120
set strap_spacing 0.072
set strap_pitch 5.184
set strap_offset 2.592

proc strap_spans {length} {
  global strap_width strap_spacing strap_pitch strap_offset
  set spans {}
  for {set x $strap_offset} {$x < $length} {set x [expr {$x + $strap_pitch}]} {
    lappend spans [list [expr {$x - 0.2}] [expr {$x + 2 * $strap_width + $strap_spacing + 0.2}]]
  }
  return $spans
}

# The top's M8 straps over the partitions, which are the partitions' drop points
#
# Each partition's supply pins are the pieces of its M5 straps under the top's M8 straps of
# the same net, and nothing else. The top's stacks land there, and the partition's own drop
# analysis is fed there, so the two levels' drops add up without a gap (design review,
# minor finding m3). M8 straps of 1 um stand every 2.457 um, VDD and VSS in turn, so each
# net has a drop point every 4.914 um along each M5 strap.
#
# The south banks are mirrored (MX), so the pattern must look the same from both bank rows
# in the bank's own frame: a strap centre c (mod the pitch) must satisfy
# 2c = y_north + y_south + bank height (mod the pitch), so c = sum / 2 (mod 2.457), with
# VDD there and VSS half a pitch on. From the top's outline that sum is 207.360 um, and VDD
# lies at 0.486 um and VSS at 2.943 um (mod 4.914). The index (at the same y as the south
# banks) then gets the same pattern. drop_bands checks this for every placement that it is
# given.
set drop_width 1.000
set drop_pitch 4.914
set outline [interp create]
$outline eval [list set rev a]
$outline eval {source flow/ctr_pool/outline.tcl}
set drop_sum [$outline eval {expr {$bank_north_y + $bank_south_y + $bank_height}}]
interp delete $outline
set vdd_centre [format %.3f [expr {fmod($drop_sum / 2.0, $drop_pitch / 2.0)}]]
set drop_centre [dict create VDD $vdd_centre VSS [format %.3f [expr {$vdd_centre + $drop_pitch / 2.0}]]]
puts "drop points: VDD at $vdd_centre um and VSS half a pitch on, modulo $drop_pitch um"

# Pieces of a partition's height, in its own frame and in microns, under the top's M8
# straps of a net, for each placement {y orientation} of the partition in the top. Every
# placement must give the same pieces.
proc drop_bands {net height placements} {
  global drop_width drop_pitch drop_centre
  set result ""
  foreach placement $placements {
    lassign $placement y0 orient
    set bands {}
    set centre [dict get $drop_centre $net]
    set first [expr {int(floor(($y0 - $drop_width - $centre) / $drop_pitch))}]
    for {set k $first} {1} {incr k} {
      set lo [expr {$centre + $k * $drop_pitch - $drop_width / 2.0 - $y0}]
      set hi [expr {$lo + $drop_width}]
      if {$lo >= $height} {
        break
      }
      switch $orient {
        R0 {}
        MX {
          lassign [list [expr {$height - $hi}] [expr {$height - $lo}]] lo hi
        }
        default {
          error "drop_bands: orientation $orient not handled"
        }
      }
      set lo [expr {max($lo, 0.0)}]
      set hi [expr {min($hi, $height)}]
      if {$hi > $lo} {
        lappend bands [list [format %.3f $lo] [format %.3f $hi]]
      }
    }
    set bands [lsort -real -index 0 $bands]
    if {$result eq ""} {
      set result $bands
    } elseif {$bands ne $result} {
      error "drop_bands: $net placements $placements give different drop points"
    }
  }
  return $result
}

# Supply pins at the top's drop points
# Replaces a partition's supply pins, the whole M5 straps that pdngen made pins, with the
# straps' pieces under the top's M8 straps of the same net. The partition's placements in the
# top come from the top's outline, read in an interpreter of its own so that its names stay
# apart from this level's.
proc set_supply_pins_at_drop_points {} {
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
}
