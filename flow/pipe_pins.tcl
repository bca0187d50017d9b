# Pipeline pin order
#
# The index partition's west pins and the top's west pins follow this one table, so
# that they abut. Each pipeline has a stripe of the index's height, pipeline 0 in the
# north, and its pins run north to south in the order below, spread evenly over the
# stripe's M4 tracks. Offsets count from the index's south edge.
set pipe_pin_bits {valid ready}
set pipe_pin_buses {prof 6 len 14 meta 64}
set pipe_pin_margin 1.0

proc pipe_pin_names {pipe} {
  set names {}
  foreach field $::pipe_pin_bits {
    lappend names "pipe${pipe}_$field"
  }
  foreach {field width} $::pipe_pin_buses {
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
      lappend names "pipe${pipe}_${field}\[$bit\]"
    }
  }
  return $names
}

# Name and offset of every pipeline pin, for an index of the given height whose M4
# tracks start at track_offset
proc pipe_pin_spots {height track_offset} {
  set stripe [expr {$height / 4.0}]
  set spots {}
  for {set pipe 0} {$pipe < 4} {incr pipe} {
    set top [expr {$height - $pipe * $stripe - $::pipe_pin_margin}]
    set bottom [expr {$height - ($pipe + 1) * $stripe + $::pipe_pin_margin}]
    set names [lreverse [pipe_pin_names $pipe]]
    set spots [concat $spots [spread_on_tracks $names $bottom $top $track_offset 0.048 {}]]
  }
  return $spots
}
