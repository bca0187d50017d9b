# Leaf repair after the clock tree
#
# The tree builder can leave registers on a net that also drives clock buffers, and leaf
# buffers far from their registers where it could not legalize them nearby: on the
# index's first routed run a level-2 net of 210 um gave 135 ps of clock slew at TT, and on
# the top's second run the skid slots' leaves had their buffers 62 um away, in the strips.
# Registers on such a net move to the nearest leaf behind the same gate (or the root), and
# a leaf whose registers lie farther than leaf_reach from its driver gets a buffer of its
# own in their midst. The level's cts file sets leaf_reach and leaf_slew_limit.
#
# With leaf_move_driver set, a far leaf that a tree buffer drives gets that buffer moved into
# its registers' midst instead. On the index's run 9 the added buffers made pipeline 0's
# lane registers, at the east edge, 57.7 ps later than the mean of the port registers at
# SS, against a limit of 50 ps; a moved buffer keeps the leaf one stage shorter.
if {![info exists leaf_move_driver]} {
  set leaf_move_driver 0
}

proc is_clock_buffer {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  if {$output == "NULL" || [$output getNet] == "NULL"} {
    return 0
  }
  return [expr {[llength [[$output getNet] getITerms]] > 1 || [llength [[$output getNet] getBTerms]]}]
}

proc is_clock_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![is_clock_gate $inst] && [$master getType] != "BLOCK"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Every net of the tree below the port, with the clock that it carries: the port's net or
# the output net of the clock gate above it
proc clock_tree_nets {port} {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set origin [dict create [$root getName] [$root getName]]
  set nets [dict create [$root getName] $root]
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
          set below [[$inst findITerm Y] getNet]
          set clock [dict get $origin [$net getName]]
        } elseif {[is_clock_gate $inst] && [$iterm isClocked]} {
          set below [[$inst findITerm GCLK] getNet]
          if {$below == "NULL"} {
            continue
          }
          set clock [$below getName]
        } else {
          continue
        }
        if {[dict exists $nets [$below getName]]} {
          continue
        }
        dict set nets [$below getName] $below
        dict set origin [$below getName] $clock
        lappend next $below
      }
    }
    set frontier $next
  }
  set result {}
  dict for {name net} $nets {
    lappend result [list $net [dict get $origin $name]]
  }
  return $result
}

proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc drives_clock_buffers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_clock_buffer [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Register clock slew on placement wires, worst of the loaded corners
proc report_register_clock_slew {label limit} {
  estimate_parasitics -placement
  set worst 0.0
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::memories} {
      continue
    }
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      lappend over [list $name $slew]
    }
  }
  puts [format "register clock slew %s: worst %.1f ps over the %s corners, %d pins over %.0f ps" \
    $label $worst [join $::corners /] [llength $over] $limit]
  foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    puts [format "  %s %.1f ps" {*}$item]
  }
}

proc repair_clock_leaves {port} {
  set block [ord::get_db_block]
  report_register_clock_slew "as built" $::leaf_slew_limit

  # Leaves: nets of the tree that clock registers and drive no buffer
  set tree [clock_tree_nets $port]
  set leaves {}
  set stranded {}
  foreach entry $tree {
    lassign $entry net clock
    if {![llength [register_clock_pins $net]]} {
      continue
    }
    if {[drives_clock_buffers $net]} {
      lappend stranded $entry
    } else {
      lappend leaves $entry
    }
  }

  # Registers off the inner nets, onto the nearest leaf of their clock
  set moved 0
  foreach entry $stranded {
    lassign $entry net clock
    foreach iterm [register_clock_pins $net] {
      set spot [pin_center $iterm]
      set best "NULL"
      set best_distance 1e15
      foreach leaf $leaves {
        lassign $leaf candidate candidate_clock
        if {$candidate_clock ne $clock} {
          continue
        }
        set driver [net_driver $candidate]
        if {$driver == "NULL"} {
          continue
        }
        set gap [distance $spot [pin_center $driver]]
        if {$gap < $best_distance} {
          set best $candidate
          set best_distance $gap
        }
      }
      if {$best == "NULL"} {
        puts "leaf repair: no leaf of $clock for [[$iterm getInst] getName]"
        continue
      }
      $iterm disconnect
      $iterm connect $best
      puts [format "leaf repair: %s from %s to %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [$net getName] [$best getName] [microns $best_distance]]
      incr moved
    }
  }

  # A buffer amid the registers of far leaves
  set added 0
  set moved_drivers 0
  foreach entry $leaves {
    set net [lindex $entry 0]
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      # the builder's dummy loads stay at the driver
      if {[$iterm isOutputSignal] || [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lappend sinks $iterm
    }
    if {![llength $sinks]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set reach 0
    foreach iterm $sinks {
      lassign [pin_center $iterm] x y
      incr sum_x $x
      incr sum_y $y
      set reach [expr {max($reach, [distance [list $x $y] [pin_center $driver]])}]
    }
    set reach [microns $reach]
    if {$reach <= $::leaf_reach} {
      continue
    }
    set center [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    set driver_master [[$driver getInst] getMaster]
    if {$::leaf_move_driver && [regexp {^BUF} [$driver_master getName]]} {
      # the builder's dummy loads go along with their driver
      set moving [list [$driver getInst]]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend moving [$iterm getInst]
        }
      }
      foreach inst $moving {
        $inst setLocation {*}$center
        $inst setPlacementStatus PLACED
      }
      puts [format "leaf repair: %s drives %d sinks up to %.1f um away, %s moved to (%.1f, %.1f)" \
        [$net getName] [llength $sinks] $reach [[$driver getInst] getName] [microns [lindex $center 0]] [microns [lindex $center 1]]]
      incr moved_drivers
      continue
    }
    if {![regexp {^BUF} [$driver_master getName]]} {
      set driver_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    }
    set buffer [odb::dbInst_create $block $driver_master "clkbuf_local_$added"]
    set local [odb::dbNet_create $block "clknet_local_$added"]
    $local setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $local
    }
    $buffer setLocation {*}$center
    $buffer setPlacementStatus PLACED
    puts [format "leaf repair: %s drives %d sinks up to %.1f um away, buffer %s at (%.1f, %.1f)" \
      [$net getName] [llength $sinks] $reach [$buffer getName] [microns [lindex $center 0]] [microns [lindex $center 1]]]
    incr added
  }
  puts "leaf repair: $moved registers moved, $added leaf buffers added, $moved_drivers leaf drivers moved"
  report_register_clock_slew "after leaf repair" $::leaf_slew_limit
}
