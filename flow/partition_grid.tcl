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
# 2c = y_north + y_south + bank height (mod the pitch). From the top's outline that sum is
# 207.360 um, 0.972 um above a multiple of 4.914, so c is 0.486 um (mod 2.457). The
# index (at the same y as the south banks, modulo the pitch) then gets the same pattern.
# drop_bands checks this for every placement that it is given.
set drop_width 1.000
set drop_pitch 4.914
set drop_centre [dict create VDD 0.486 VSS 2.943]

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
