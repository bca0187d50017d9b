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
