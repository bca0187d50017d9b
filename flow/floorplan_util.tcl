# Floorplan procedures shared by the three levels

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc rect_area {rect} {
  lassign $rect x1 y1 x2 y2
  return [expr {($x2 - $x1) * ($y2 - $y1)}]
}

# Rounds down to a multiple of step, in microns
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc cell_area {kind} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set is_macro [expr {[$master getType] == "BLOCK"}]
    if {($kind == "macro") != $is_macro} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Places a macro with its origin at x y (lower left of its placed outline)
proc place_block {inst_name x y orient} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst == "NULL"} {
    error "no macro instance $inst_name"
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  return $inst
}

proc block_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Grows a box by left, bottom, right and top margins
proc grow_box {box left bottom right top} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $left}] [expr {$y1 - $bottom}] [expr {$x2 + $right}] [expr {$y2 + $top}]]
}

# Splits every row around the given keep-out boxes, dropping pieces shorter than min_length.
# The stock cut_rows takes one halo for every side of every macro, and the top needs none on
# the die side of a partition.
proc cut_rows_around {keepouts min_length} {
  set block [ord::get_db_block]
  set count 0
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set box [$row getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
      lassign $keepout kx1 ky1 kx2 ky2
      if {[dbu $ky2] <= $y1 || [dbu $ky1] >= $y2} {
        continue
      }
      set left_edge [dbu $kx1]
      set right_edge [dbu $kx2]
      set next {}
      foreach piece $pieces {
        lassign $piece px1 px2
        if {$right_edge <= $px1 || $left_edge >= $px2} {
          lappend next $piece
          continue
        }
        if {$left_edge > $px1} {
          lappend next [list $px1 [expr {$px1 + (($left_edge - $px1) / $site_width) * $site_width}]]
        }
        if {$right_edge < $px2} {
          set start [expr {$px2 - (($px2 - $right_edge) / $site_width) * $site_width}]
          lappend next [list $start $px2]
        }
      }
      set pieces $next
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] == [list [$box xMin] [$box xMax]]} {
      continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece px1 px2
      set sites [expr {($px2 - $px1) / $site_width}]
      if {[microns [expr {$px2 - $px1}]] < $min_length} {
        continue
      }
      odb::dbRow_create $block ${name}_$index $site $px1 $y1 $orient HORIZONTAL $sites $site_width
      incr index
      incr count
    }
  }
  puts "cut_rows_around: [llength [$block getRows]] rows, $count from cut rows"
}

# Puts a tap at both ends of every row and at most step microns apart between them, so
# that short channel rows beside macros get their taps as well.
proc place_row_taps {master_name step} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set tap_width [$master getWidth]
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set x1 [$box xMin]
    set x2 [expr {[$box xMax] - $tap_width}]
    set gaps [expr {int(ceil([microns [expr {$x2 - $x1}]] / $step))}]
    set spots [list $x1]
    for {set i 1} {$i < $gaps} {incr i} {
      set x [expr {$x1 + ($x2 - $x1) * $i / $gaps}]
      lappend spots [expr {$x1 + (($x - $x1) / $site_width) * $site_width}]
    }
    if {$x2 > $x1} {
      lappend spots $x2
    }
    foreach x $spots {
      set tap [odb::dbInst_create $block $master "TAP_[incr count]"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x [$box yMin]
      $tap setPlacementStatus FIRM
    }
  }
  puts "place_row_taps: $count taps"
}

# Pins along one edge at explicit positions. Each entry is a port name and its offset
# along the edge in microns.
# A pin is a wire of its layer's width running 0.3 um in from the edge, so it lies
# wholly inside the die and points the way its layer runs.
proc place_edge_pins {edge layer spots} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set depth 0.3
  set inset [expr {$depth / 2}]
  foreach spot $spots {
    lassign $spot name offset
    switch $edge {
      west  { set location [list [expr {[microns [$die xMin]] + $inset}] $offset] }
      east  { set location [list [expr {[microns [$die xMax]] - $inset}] $offset] }
      south { set location [list $offset [expr {[microns [$die yMin]] + $inset}]] }
      north { set location [list $offset [expr {[microns [$die yMax]] - $inset}]] }
    }
    if {$edge in {west east}} {
      set size [list $depth 0.024]
    } else {
      set size [list 0.024 $depth]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
  }
}

# Spreads a list of names over free tracks between two offsets along an edge, skipping
# the spans in blocked (pairs of offsets), and returns name and offset pairs.
proc spread_on_tracks {names first last track_offset pitch blocked} {
  set free {}
  set index [expr {int(ceil(($first - $track_offset) / $pitch - 1e-6))}]
  for {set offset [expr {$track_offset + $index * $pitch}]} {$offset <= $last + 1e-6} \
      {set offset [expr {$track_offset + [incr index] * $pitch}]} {
    set clear 1
    foreach span $blocked {
      lassign $span b1 b2
      if {$offset > $b1 - 1e-6 && $offset < $b2 + 1e-6} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $offset
    }
  }
  set count [llength $names]
  if {$count > [llength $free]} {
    error "spread_on_tracks: $count pins for [llength $free] tracks between $first and $last"
  }
  set spots {}
  set step [expr {double([llength $free]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lappend spots [list [lindex $names $i] [lindex $free [expr {int($i * $step + $step / 2)}]]]
  }
  return $spots
}

# Bit-blasted port names of a bus, lowest bit first
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# A port by its bus name, whether the netlist kept the bus or split it into escaped names
proc find_bterm {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}

# Instances whose names start with one of the prefixes
proc instances_named {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Logic cells within a few levels ahead of the given input pins, up to the first register
proc fanin_logic {iterms levels} {
  set found [dict create]
  set frontier $iterms
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master getType] == "BLOCK" || [$master isSequential] || [dict exists $found $inst]} {
          continue
        }
        dict set found $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

# Keeps instances inside a box, which other cells may share. A guide may also be a list
# of boxes.
proc guide_instances {name box insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set boxes [expr {[llength [lindex $box 0]] == 4 ? $box : [list $box]}]
  foreach part $boxes {
    lassign $part x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  set box [lindex $boxes 0]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst $insts {
    if {[$inst getGroup] == "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  puts "guide $name: $count instances in [format {%.3f %.3f %.3f %.3f} {*}$box]"
}

# Repair buffers join no placement region, and the legalizer keeps other cells out of
# regions. Each joins the region that it was put in, or the nearest one when it sits off
# the rows (over a macro or in a halo), where the free rows may be too far away.
proc adopt_into_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  if {$boxes == {}} {
    return
  }
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] != "NULL" || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best {}
    set best_distance 1e12
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 group
      set dx [expr {max(0, max($x1 - $x, $x - $x2))}]
      set dy [expr {max(0, max($y1 - $y, $y - $y2))}]
      if {$dx + $dy < $best_distance} {
        set best_distance [expr {$dx + $dy}]
        set best $group
      }
    }
    if {$best_distance > 0} {
      set row_y [expr {$y - ($y % [dbu 0.270])}]
      set on_row 0
      if {[dict exists $rows $row_y]} {
        foreach span [dict get $rows $row_y] {
          if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
            set on_row 1
          }
        }
      }
      if {$on_row} {
        continue
      }
    }
    $best addInst $inst
    incr count
  }
  puts "adopt_into_regions: $count cells"
}

# Sorts cells into groups: a group takes the registers and macros whose names start with
# its prefixes, and the logic that feeds them and no other group. Returns a dict of
# group name to instances.
proc cone_groups {groups levels} {
  set owner [dict create]
  foreach {group prefixes} $groups {
    set inputs {}
    set sinks [instances_named $prefixes]
    foreach inst $sinks {
      set master [$inst getMaster]
      if {![$master isSequential] && [$master getType] != "BLOCK"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    foreach inst [concat $sinks [fanin_logic $inputs $levels]] {
      if {[$inst getGroup] != "NULL" || [[$inst getMaster] getType] == "BLOCK" || [$inst isFixed]} {
        continue
      }
      if {[dict exists $owner $inst] && [dict get $owner $inst] != $group} {
        dict set owner $inst {}
      } else {
        dict set owner $inst $group
      }
    }
  }
  set members [dict create]
  dict for {inst group} $owner {
    if {$group != {}} {
      dict lappend members $group $inst
    }
  }
  return $members
}
