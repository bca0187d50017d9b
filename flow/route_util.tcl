# Procedures of the stages from the clock tree to the final layout

proc report_floating_supplies {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
        incr count
      }
    }
  }
  puts "supply pins on no net: $count"
  return $count
}

proc report_stage_timing {label} {
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts [format "timing %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $label $setup_wns $setup_tns $hold_wns $hold_tns]
  return [list $setup_wns $hold_wns]
}

# Extracted parasitics of a written database, with the platform's rules and the vias at the
# resistances that the platform's RC settings give, in a session of their own: in an ECO
# session, the router later lost track of the wires of the extracted nets
# ("checkConnectivity break") and crashed. The script and the log lie beside the SPEF.
proc extract_spef {db spef} {
  set base [file rootname $spef]
  set file [open ${base}_extract.tcl w]
  puts $file "read_db $db
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms
}
define_process_corner -ext_model_index 0 extracted
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $spef"
  close $file
  exec openroad -exit -no_init -threads $::env(THREADS) ${base}_extract.tcl >& ${base}_extract.log
  if {![file exists $spef]} {
    error "no extracted parasitics in $spef (see ${base}_extract.log)"
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro clock pins on the port's net, taken off it; returns {instance pin} pairs
proc detach_macro_clock_pins {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $::memories} {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  puts "detached [llength $pins] macro clock pins from $port"
  return $pins
}

# Nets of the register tree one level above its leaves: each feeds a clock buffer that
# clocks registers directly, with no clock gate between.
proc register_tree_nets {port} {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set frontier [list $root]
  set found {}
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
          continue
        }
        set output [$inst findITerm Y]
        set below [$output getNet]
        if {$below == "NULL" || [dict exists $seen [$below getName]]} {
          continue
        }
        dict set seen [$below getName] 1
        lappend next $below
        foreach sink [$below getITerms] {
          set master [[$sink getInst] getMaster]
          if {[$master isSequential] && ![regexp {^ICG} [$master getName]] && $net != $root} {
            lappend found $net
            break
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# Each macro gets two clock buffers of its own, fed one level above the register tree's
# leaves, so that the macro is clocked about when the registers are. The first stands
# beside the tree net's nearest pin and drives the long wire up the macro's column, so
# that the tree net stays short and never crosses a macro (they block M2 to M4). The
# second stands beside the macro's pins and drives their 50 fF over a short wire, which
# keeps the clock slew at the pins low.
proc attach_to_register_tree {pins {master_name BUFx12_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set candidates [register_tree_nets clk]
  if {![llength $candidates]} {
    error "no register tree below clk"
  }
  set by_macro [dict create]
  foreach pin $pins {
    dict lappend by_macro [lindex $pin 0] [lindex $pin 1]
  }
  set index 0
  dict for {name terms} $by_macro {
    set inst [$block findInst $name]
    set first [$inst findITerm [lindex $terms 0]]
    lassign [pin_center $first] x y

    set best "NULL"
    set best_distance 1e15
    foreach net $candidates {
      foreach iterm [$net getITerms] {
        lassign [pin_center $iterm] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
          set spot [list $sx $sy]
        }
      }
    }

    set feed [odb::dbInst_create $block $master "clkbuf_macro_${index}_feed"]
    set feed_net [odb::dbNet_create $block "clknet_macro_${index}_feed"]
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $feed_net setSigType CLOCK
    $net setSigType CLOCK
    [$feed findITerm A] connect $best
    [$feed findITerm Y] connect $feed_net
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $net
    foreach term $terms {
      [$inst findITerm $term] connect $net
    }
    $feed setLocation {*}$spot
    $feed setPlacementStatus PLACED
    $buffer setLocation [expr {$x - [dbu 3.0]}] $y
    $buffer setPlacementStatus PLACED
    puts [format "macro %s: clock from %s, %.1f um away" $name [$best getName] [microns $best_distance]]
    incr index
  }
}

# Edge pins centred on the die's edge stick out by half their length. Each box is pulled
# inside, keeping its layer and size.
proc pull_pins_inside_die {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set dx [expr {max(0, [$die xMin] - [$box xMin]) - max(0, [$box xMax] - [$die xMax])}]
        set dy [expr {max(0, [$die yMin] - [$box yMin]) - max(0, [$box yMax] - [$die yMax])}]
        if {$dx == 0 && $dy == 0} {
          continue
        }
        set layer [$box getTechLayer]
        set shape [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$shape
        incr count
      }
    }
  }
  puts "pins pulled inside the die: $count"
}

# Macros onto the track grid of their pin layer
#
# The macros' pins sit between M4 tracks when the macro's origin is off the track pitch,
# and the detailed router then finds no legal way into many of them (DRT-0255). Each
# memory moves down onto the grid, and the grid's vias onto its M4 rails move with it.
proc snap_macros_to_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternY 0] origin count step
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::memories} {
      continue
    }
    set center {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] == "SIGNAL"} {
        set center [lindex [pin_center $iterm] 1]
        break
      }
    }
    set residual [expr {($center - $origin) % $step}]
    if {$residual == 0} {
      continue
    }
    set box [$inst getBBox]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $residual}]
    $inst setPlacementStatus $status
    move_vias_within $area [expr {-$residual}]
    puts [format "macro %s: down %.3f um onto the %s tracks" [$inst getName] [microns $residual] $layer_name]
    incr moved
  }
  return $moved
}

proc move_vias_within {area dy} {
  lassign $area x1 y1 x2 y2
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox xMin] < $x1 || [$sbox xMax] > $x2 || [$sbox yMin] < $y1 || [$sbox yMax] > $y2} {
          continue
        }
        lassign [$sbox getViaXY] vx vy
        set via [$sbox getBlockVia]
        if {$via == "NULL"} {
          set via [$sbox getTechVia]
        }
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $via $vx [expr {$vy + $dy}] $shape
      }
    }
  }
}

# Port buffers are placed FIRM beside their pins. Repair may resize one into its
# neighbour, so the legalizer may move them from here on.
proc release_port_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] == "FIRM" && [regexp {^(input|output)([0-9]+|_scan[0-9]+)$} [$inst getName]]} {
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  puts "port buffers released: $count"
}
