# Top pin map
#
# Every pin of the top is placed from its pin map, and the index places its west pins
# from the map's west rows, so that they abut the top's across the margin.
set pin_map_file flow/ctr_pool/pin_map.csv
set pin_map_header edge,order,name,layer,x,y

# Rows of one edge in their order: name, layer and the centre of the pin in um
proc pin_map_rows {edge} {
  set file [open $::pin_map_file]
  set lines [split [read $file] \n]
  close $file
  set header_seen 0
  set rows {}
  set names [dict create]
  set number 0
  foreach line $lines {
    incr number
    set where "$::pin_map_file line $number"
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {!$header_seen} {
      if {$line ne $::pin_map_header} {
        error "$where: expected the header $::pin_map_header"
      }
      set header_seen 1
      continue
    }
    set fields [split $line ,]
    lassign $fields row_edge order name layer x y
    if {[llength $fields] != 6 || $row_edge ni {west north south} || ![string is integer -strict $order]
        || $name eq "" || $layer ni {M4 M5} || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "$where: cannot read '$line'"
    }
    if {[dict exists $names $name]} {
      error "$where: $name is already on line [dict get $names $name]"
    }
    dict set names $name $number
    if {$row_edge eq $edge} {
      lappend rows [list $order $name $layer $x $y]
    }
  }
  if {!$header_seen} {
    error "$::pin_map_file: no header line"
  }
  if {[llength $rows] == 0} {
    error "$::pin_map_file: no $edge pins"
  }
  return [lmap row [lsort -integer -index 0 $rows] {lrange $row 1 end}]
}

# Places the map's pins of one edge, moved south by shift_y (a partition's origin in the top)
proc place_pin_map {edge {shift_y 0}} {
  set count 0
  foreach row [pin_map_rows $edge] {
    lassign $row name layer x y
    set y [format %.3f [expr {$y - $shift_y}]]
    place_edge_pins $edge $layer [list [list $name [expr {$edge eq "west" ? $y : $x}]]]

    # A partition's west pins sit on its own west edge, as the top's do on the die's, so
    # only y moves. The map's centres assume the 0.3-um pins of place_edge_pins, so every
    # centre is checked.
    set box [[lindex [[find_bterm $name] getBPins] 0] getBBox]
    if {[$box xMin] + [$box xMax] != 2 * [dbu $x] || [$box yMin] + [$box yMax] != 2 * [dbu $y]} {
      error "pin $name is centred at [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]\
        [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]], the pin map says $x $y"
    }
    incr count
  }
  puts "pin map: $count pins on the $edge edge"
}
