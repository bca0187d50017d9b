# Floorplan and scan targets of a placed or final database
#
# Run as: LEVEL=ctr_bank REV= ODB=build/ctr_bank/4_place.odb STAGE=place openroad -exit -no_init scripts/check_floorplan.tcl
# STAGE=final also holds utilization to its target; at placement it may only lie below it,
# since the clock tree and hold repair are still to come. CASE names a Tcl file that is
# sourced after the database is read, to show that the check fails on a bad input.
# PIN_MAP replaces the top's pin table (flow/ctr_pool/pin_map.csv), to test the check.

set level $::env(LEVEL)
set rev [expr {[info exists ::env(REV)] ? $::env(REV) : ""}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $::env(ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {ok item detail} {
  if {$ok} {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr ::failures
  }
}

# Targets from the specification
set utilization_target [dict create ctr_bank 54.0 ctr_index-a 42.0 ctr_index-b 48.0 ctr_pool-a 0 ctr_pool-b 0]
set utilization_tolerance 2.0
set top_layer [dict create ctr_bank M5 ctr_index M5 ctr_pool M7]
set channel_max 12.0
set channel_budget 60.0
set site_x 0.054
set row_y 0.270
set track_x 0.576
set aspect_min 1.9
set aspect_max 2.1
set die_area_max 67000.0
set slvt_max 35.0

# Utilization: cells with taps, buffers and clock tree, plus macros, over the core, without fill or decap
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match "DECAP*" [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set run [expr {$rev eq "" ? $level : "$level-$rev"}]
set target [dict get $utilization_target $run]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$target > 0} {
  if {$run eq "ctr_index-b"} {
    set ok [expr {$utilization <= $target}]
    set rule "at most $target%"
  } elseif {$stage eq "final"} {
    set ok [expr {abs($utilization - $target) <= $utilization_tolerance}]
    set rule "$target% +/- $utilization_tolerance"
  } else {
    set ok [expr {$utilization <= $target + $utilization_tolerance}]
    set rule "at most [expr {$target + $utilization_tolerance}]% before the tree"
  }
  verdict $ok utilization [format "%.1f%% (%s)" $utilization $rule]
} else {
  puts [format "INFO  utilization: %.1f%% (the top has no target of its own)" $utilization]
}

# Outline of the top
if {$level eq "ctr_pool"} {
  set die_width [um [[$block getDieArea] dx]]
  set die_height [um [[$block getDieArea] dy]]
  set aspect [expr {$die_width / $die_height}]
  set die_area [expr {$die_width * $die_height}]
  puts [format "INFO  outline: %.3f x %.3f um, %.3f to 1, %.0f um2" $die_width $die_height $aspect $die_area]
  verdict [expr {$die_area <= $die_area_max}] outline/area [format "%.0f um2, at most %.0f" $die_area $die_area_max]
  # Revision B is narrower by design and is held to the area only.
  if {$rev eq "b"} {
    puts [format "INFO  outline/aspect: %.3f to 1, not held to %.1f to %.1f in revision B" $aspect $aspect_min $aspect_max]
  } else {
    verdict [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] outline/aspect \
      [format "%.3f to 1, within %.1f to %.1f" $aspect $aspect_min $aspect_max]
  }
}

# SLVT share of the cells with a threshold flavour, counted as the threshold ECO counts them
# Fill is left out, because the finish stage adds it after the ECO in all three flavours.
proc flavour_count {block} {
  set flavoured 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      continue
    }
    incr flavoured
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  return [list $flavoured $slvt]
}

proc slvt_verdict {item flavoured slvt} {
  set share [expr {100.0 * $slvt / max($flavoured, 1)}]
  verdict [expr {$flavoured > 0 && $share <= $::slvt_max}] $item \
    [format "%.1f%% (%d of %d flavoured cells), at most %.0f%%" $share $slvt $flavoured $::slvt_max]
}

lassign [flavour_count $block] flavoured slvt
slvt_verdict slvt/level $flavoured $slvt

# SLVT share of the whole block, with each partition instance's final database
# Each partition is read into a database of its own, because read_db refuses a second
# design (ORD-0047).
if {$level eq "ctr_pool"} {
  set builds [file dirname [file dirname $::env(ODB)]]
  set missing {}
  foreach {partition partition_run} [list ctr_bank ctr_bank ctr_index ctr_index-$rev] {
    set copies 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $partition} {
        incr copies
      }
    }
    set path $builds/$partition_run/6_final.odb
    if {![file exists $path]} {
      lappend missing $path
      continue
    }
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db $path
    lassign [flavour_count [[$partition_db getChip] getBlock]] partition_flavoured partition_slvt
    odb::dbDatabase_destroy $partition_db
    puts [format "INFO  slvt/%s: %d of %d flavoured cells per instance, %d at the top" $partition_run $partition_slvt $partition_flavoured $copies]
    incr flavoured [expr {$copies * $partition_flavoured}]
    incr slvt [expr {$copies * $partition_slvt}]
  }
  if {[llength $missing]} {
    verdict 0 slvt/block "no final database at $missing"
  } else {
    slvt_verdict slvt/block $flavoured $slvt
  }
}

# Pins: side, layer and span
set die [$block getDieArea]
proc pin_place {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die [$::block getDieArea]
  # A pin belongs to the edge that its shape touches.
  set side inside
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  return [list $side [um $x] [um $y] [[$box getTechLayer] getName]]
}

proc pin_group {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$bterm getName]]} {
      lappend names $bterm
    }
  }
  return $names
}

# side: required edge; layer: required layer or "" for any; x_max: west span on that edge or ""
proc check_pins {item pattern side layer {x_max ""}} {
  set bterms [pin_group $pattern]
  if {[llength $bterms] == 0} {
    verdict 0 "pins/$item" "no pin matches $pattern"
    return
  }
  set bad {}
  foreach bterm $bterms {
    lassign [pin_place $bterm] pin_side x y pin_layer
    if {$pin_side ne $side || ($layer ne "" && $pin_layer ne $layer) || ($x_max ne "" && $x > $x_max)} {
      lappend bad "[$bterm getName] ($pin_side $pin_layer at [format %.2f $x])"
    }
  }
  set span [expr {$x_max eq "" ? "" : " within the west $x_max um"}]
  verdict [expr {[llength $bad] == 0}] "pins/$item" \
    "[llength $bterms] on the $side edge[expr {$layer eq "" ? "" : " on $layer"}]$span[expr {[llength $bad] ? ", not: [lrange $bad 0 4]" : ""}]"
}

# Pipelines in order, pipe0 north to pipe3 south, each in its own stretch
proc check_pipe_order {} {
  set spans {}
  for {set pipe 0} {$pipe < 4} {incr pipe} {
    set ys {}
    foreach bterm [pin_group "pipe${pipe}_*"] {
      lappend ys [lindex [pin_place $bterm] 2]
    }
    lappend spans [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  set ok 1
  for {set pipe 1} {$pipe < 4} {incr pipe} {
    if {[lindex $spans $pipe 1] >= [lindex $spans [expr {$pipe - 1}] 0]} {
      set ok 0
    }
  }
  verdict $ok pins/pipe_order "spans north to south: [lmap span $spans {format {%.1f-%.1f} {*}$span}]"
}

proc check_no_pins {side} {
  set found {}
  foreach bterm [pin_group *] {
    if {[lindex [pin_place $bterm] 0] eq $side} {
      lappend found [$bterm getName]
    }
  }
  verdict [expr {[llength $found] == 0}] pins/no_$side "[llength $found] pins on the $side edge [lrange $found 0 4]"
}

switch $level {
  ctr_bank {
    check_pins all * south M5
  }
  ctr_index {
    check_pins pipelines pipe* west M4
    check_pipe_order
    check_pins lanes lane_* east ""
    check_pins credits credit_* east ""
    check_pins table tbl_* east ""
    check_pins clock clk north M5
    check_pins reset rst_n north M5
    check_pins scan scan_* north M5
    check_pins test test_mode north M5
  }
  ctr_pool {
    check_pins pipelines pipe* west M4
    check_pipe_order
    foreach name {clk rst_n pclk presetn scan_en test_mode scan_in* scan_out*} {
      check_pins $name $name north M5 100.0
    }
    foreach name {psel penable pwrite paddr* pwdata* pstrb* pprot* prdata* pready pslverr} {
      check_pins $name $name south M5 100.0
    }
    check_no_pins east
  }
}

# Pin map: every top pin on the edge, layer, place and rank that the committed table gives
if {$level eq "ctr_pool"} {
  set pin_map [expr {[info exists ::env(PIN_MAP)] ? $::env(PIN_MAP) : "flow/ctr_pool/pin_map.csv"}]
  if {![file exists $pin_map]} {
    verdict 0 pin_map/file "$pin_map is missing"
  } else {
    set file [open $pin_map]
    set lines [split [read -nonewline $file] \n]
    close $file

    # Table
    set table [dict create]
    set unread {}
    set header ""
    if {![string match "#*" [lindex $lines 0]]} {
      lappend unread "line 1: no comment naming the generator"
    }
    set number 0
    foreach line $lines {
      incr number
      set line [string trim $line]
      if {$line eq "" || [string match "#*" $line]} {
        continue
      }
      if {$header eq ""} {
        set header $line
        if {$header ne "edge,order,name,layer,x,y"} {
          lappend unread "line $number: header $line"
        }
        continue
      }
      set fields [split $line ,]
      lassign $fields edge order name layer x y
      if {[llength $fields] != 6 || $edge ni {west north south} || ![string is integer -strict $order] || $order < 1
          || $layer ni {M4 M5} || ![string is double -strict $x] || ![string is double -strict $y] || [dict exists $table $name]} {
        lappend unread "line $number: $line"
        continue
      }
      dict set table $name [list $edge $order $layer $x $y]
    }
    if {$header eq ""} {
      lappend unread "no header line"
    }
    verdict [expr {[llength $unread] == 0}] pin_map/file \
      "[dict size $table] rows in $pin_map[expr {[llength $unread] ? ", not read: [lrange $unread 0 4]" : ""}]"

    # Pins against the table
    # A pin's rank counts from the south end of the west edge and from the west end of the
    # north and south edges.
    set along [dict create west {} north {} south {}]
    set placed [dict create]
    foreach bterm [pin_group *] {
      lassign [pin_place $bterm] side
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      dict set placed [$bterm getName] [list $side [[$box getTechLayer] getName] $x $y]
      dict lappend along $side [list [$bterm getName] [expr {$side eq "west" ? $y : $x}]]
    }
    set rank [dict create]
    dict for {side pins} $along {
      set position 0
      foreach pin [lsort -real -index 1 $pins] {
        dict set rank [lindex $pin 0] [incr position]
      }
    }
    set mismatches [dict create west {} north {} south {}]
    dict for {name place} $placed {
      lassign $place side layer x y
      if {![dict exists $table $name]} {
        dict lappend mismatches $side "$name not in the table"
        continue
      }
      lassign [dict get $table $name] table_edge table_order table_layer table_x table_y
      if {$side ne $table_edge || $layer ne $table_layer || abs($x - $table_x) > 0.001 + 1e-9 || abs($y - $table_y) > 0.001 + 1e-9} {
        dict lappend mismatches $side [format "%s at %s %s (%.3f, %.3f), table %s %s (%.3f, %.3f)" \
          $name $side $layer $x $y $table_edge $table_layer $table_x $table_y]
      } elseif {[dict get $rank $name] != $table_order} {
        dict lappend mismatches $side "$name ranks [dict get $rank $name] on the $side edge, table $table_order"
      }
    }
    dict for {name row} $table {
      if {![dict exists $placed $name]} {
        dict lappend mismatches [lindex $row 0] "$name in the table has no pin"
      }
    }
    dict for {side found} $mismatches {
      verdict [expr {[llength $found] == 0}] pin_map/$side \
        "[llength [dict get $along $side]] pins[expr {[llength $found] ? ", [llength $found] mismatched: [lrange $found 0 3]" : " as in the table"}]"
    }
  }
}

# Pin and supply layers
set highest 0
set highest_name ""
foreach bterm [pin_group *] {
  set layer [lindex [pin_place $bterm] 3]
  set number [[[ord::get_db] getTech] findLayer $layer]
  if {[$number getRoutingLevel] > $highest} {
    set highest [$number getRoutingLevel]
    set highest_name $layer
  }
}
set limit_layer [dict get $top_layer $level]
set limit_level [[[[ord::get_db] getTech] findLayer $limit_layer] getRoutingLevel]
verdict [expr {$highest <= $limit_level}] layers/pins "highest signal pin layer $highest_name, limit $limit_layer"

set supply_top ""
set supply_level 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        set supply_level [$layer getRoutingLevel]
        set supply_top [$layer getName]
      }
    }
  }
}
set supply_limit [expr {$level eq "ctr_pool" ? "M9" : "M5"}]
verdict [expr {$supply_top eq $supply_limit}] layers/supply "grid reaches $supply_top, planned $supply_limit"

# Memories: orientation (pins face the logic) and keep-outs
proc macros_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc pins_face {inst} {
  # The kit's memories have every signal pin on their west edge at R0.
  return [dict get {R0 west MX west MY east R180 east R90 south R270 north MXR90 north MYR90 south} [$inst getOrient]]
}

set memories [concat [macros_of fakeregfile_128x64] [macros_of fakeram7_64x256]]
set wrong {}
set core_mid [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $memories {
  set face [pins_face $inst]
  set box [$inst getBBox]
  if {$level eq "ctr_index"} {
    set want [expr {[$box xMax] <= $core_mid ? "west" : "east"}]
  } else {
    set want west
  }
  if {$face ne $want} {
    lappend wrong "[$inst getName] faces $face"
  }
}
if {[llength $memories]} {
  verdict [expr {[llength $wrong] == 0}] macros/orientation "[llength $memories] memories, pins toward their logic[expr {[llength $wrong] ? ": $wrong" : ""}]"
}

set halo [expr {round(0.5 * $dbu)}]
set intruders {}
foreach inst $memories {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [[$other getMaster] isFiller]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMax] > $x0 && [$obox xMin] < $x1 && [$obox yMax] > $y0 && [$obox yMin] < $y1} {
      lappend intruders [$other getName]
    }
  }
}
if {[llength $memories]} {
  verdict [expr {[llength $intruders] == 0}] macros/keepout "cells within 0.5 um of a memory: [llength $intruders] [lrange $intruders 0 3]"
}

# Partitions at the top: site and track grid, channels and their budgets
if {$level eq "ctr_pool"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {ctr_bank ctr_index}} {
      lappend partitions $inst
    }
  }
  verdict [expr {[llength $partitions] == 5}] partitions/count "[llength $partitions] partitions placed"
  set off {}
  foreach inst $partitions {
    lassign [$inst getOrigin] x y
    set core_x [expr {$x - [$core xMin]}]
    foreach {step name} [list $site_x sites $track_x tracks] {
      set steps [expr {[um $core_x] / $step}]
      if {abs($steps - round($steps)) > 1e-6} {
        lappend off "[$inst getName] x [format %.3f [um $x]] off the $name"
      }
    }
    set rows [expr {[um [expr {$y - [$core yMin]}]] / $row_y}]
    if {abs($rows - round($rows)) > 1e-6} {
      lappend off "[$inst getName] y [format %.3f [um $y]] off the rows"
    }
  }
  verdict [expr {[llength $off] == 0}] partitions/grid "origins on the site, track and row grid[expr {[llength $off] ? ": $off" : ""}]"

  # Channels: the gap between two partitions that face each other
  set gaps {}
  set wide {}
  foreach a $partitions {
    foreach b $partitions {
      if {[$a getName] >= [$b getName]} {
        continue
      }
      set ba [$a getBBox]
      set bb [$b getBBox]
      set overlap_y [expr {min([$ba yMax], [$bb yMax]) - max([$ba yMin], [$bb yMin])}]
      set overlap_x [expr {min([$ba xMax], [$bb xMax]) - max([$ba xMin], [$bb xMin])}]
      set gap ""
      if {$overlap_y > 0} {
        set gap [expr {max([$bb xMin] - [$ba xMax], [$ba xMin] - [$bb xMax])}]
      } elseif {$overlap_x > 0} {
        set gap [expr {max([$bb yMin] - [$ba yMax], [$ba yMin] - [$bb yMax])}]
      }
      # Only neighbours face each other: no third partition may stand in the gap.
      if {$gap ne "" && $gap >= 0} {
        foreach c $partitions {
          if {$c eq $a || $c eq $b} {
            continue
          }
          set bc [$c getBBox]
          if {$overlap_y > 0} {
            set lo [expr {min([$ba xMax], [$bb xMax])}]
            set hi [expr {max([$ba xMin], [$bb xMin])}]
            set band_lo [expr {max([$ba yMin], [$bb yMin])}]
            set band_hi [expr {min([$ba yMax], [$bb yMax])}]
            if {[$bc xMin] >= $lo && [$bc xMax] <= $hi && [$bc yMax] > $band_lo && [$bc yMin] < $band_hi} {
              set gap ""
              break
            }
          } else {
            set lo [expr {min([$ba yMax], [$bb yMax])}]
            set hi [expr {max([$ba yMin], [$bb yMin])}]
            set band_lo [expr {max([$ba xMin], [$bb xMin])}]
            set band_hi [expr {min([$ba xMax], [$bb xMax])}]
            if {[$bc yMin] >= $lo && [$bc yMax] <= $hi && [$bc xMax] > $band_lo && [$bc xMin] < $band_hi} {
              set gap ""
              break
            }
          }
        }
      }
      if {$gap ne "" && $gap >= 0} {
        lappend gaps [list [$a getName] [$b getName] [um $gap] [list $ba $bb $overlap_x $overlap_y]]
        if {[um $gap] > $channel_max + 1e-6} {
          lappend wide "[$a getName]-[$b getName] [format %.3f [um $gap]]"
        }
      }
    }
  }
  verdict [expr {[llength $wide] == 0}] channels/width "[llength $gaps] facing pairs, widest [format %.3f [tcl::mathfunc::max {*}[lmap gap $gaps {lindex $gap 2}]]] um, limit $channel_max[expr {[llength $wide] ? ": $wide" : ""}]"

  # Segment budgets: each channel segment between two facing partitions holds at most 60% cell area
  set over {}
  set worst 0
  foreach gap $gaps {
    lassign $gap name_a name_b width boxes
    lassign $boxes ba bb overlap_x overlap_y
    if {$overlap_y > 0} {
      set x0 [expr {min([$ba xMax], [$bb xMax])}]
      set x1 [expr {max([$ba xMin], [$bb xMin])}]
      set y0 [expr {max([$ba yMin], [$bb yMin])}]
      set y1 [expr {min([$ba yMax], [$bb yMax])}]
    } else {
      set y0 [expr {min([$ba yMax], [$bb yMax])}]
      set y1 [expr {max([$ba yMin], [$bb yMin])}]
      set x0 [expr {max([$ba xMin], [$bb xMin])}]
      set x1 [expr {min([$ba xMax], [$bb xMax])}]
    }
    set area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    if {$area <= 0} {
      continue
    }
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller]} {
        continue
      }
      lassign [$inst getLocation] ix iy
      if {$ix >= $x0 && $ix < $x1 && $iy >= $y0 && $iy < $y1} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set percent [expr {100.0 * $used / $area}]
    set worst [expr {max($worst, $percent)}]
    puts [format "INFO  segment %s-%s: %.1f%% of %.0f um2" $name_a $name_b $percent $area]
    if {$percent > $channel_budget} {
      lappend over [format "%s-%s %.1f%%" $name_a $name_b $percent]
    }
  }
  verdict [expr {[llength $over] == 0}] channels/budget [format "worst segment %.1f%%, limit %.0f%%%s" $worst $channel_budget [expr {[llength $over] ? ": $over" : ""}]]
}

# Legal placement, macros inside the core, and every supply net in one piece
set legal [expr {![catch {check_placement} message]}]
verdict $legal placement/legal [expr {$legal ? "check_placement clean" : $message}]

# Macros (memories, and partitions at the top) inside the die, on the manufacturing grid, apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
set grid [expr {round(0.001 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$inst getName] outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "[$inst getName] off the grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
    lappend illegal "[$inst getName] not placed"
  }
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax] && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $macros]} {
  verdict [expr {[llength $illegal] == 0}] macros/legal "[llength $macros] macros inside the die, on the grid and apart[expr {[llength $illegal] ? ": [lrange $illegal 0 4]" : ""}]"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set whole [expr {![catch {check_power_grid -net [$net getName]} message]}]
  verdict $whole supply/[$net getName] [expr {$whole ? "connected, [llength [$net getITerms]] pins" : $message}]
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $floating] == 0}] supply/pins "supply pins on no net: [llength $floating] [lrange $floating 0 3]"

# Scan chains: every scan flop on a chain from scan_in[k] to scan_out[k], one clock domain a chain
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  set seen 0
  while {$seen < 64} {
    incr seen
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input ""
    foreach name {CLK A} {
      if {[$cell findITerm $name] ne "NULL"} {
        set input [$cell findITerm $name]
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set iterm $input
  }
  return ""
}

# The next scan input or the chain's output port, through the buffers that repair put on the net
proc chain_step {net out_name} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach port [$net getBTerms] {
      if {[$port getName] eq $out_name} {
        return [list "" $out_name]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list [$iterm getInst] ""]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list "" ""]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}
set on_chain [dict create]
set chain_faults {}
set chains 0
foreach bterm [pin_group scan_in*] {
  set name [$bterm getName]
  set out_name [string map {scan_in scan_out} $name]
  set net [$bterm getNet]
  set domains {}
  set length 0
  set ended ""
  while {$net ne "NULL"} {
    lassign [chain_step $net $out_name] next ended
    if {$next eq "" || $ended ne ""} {
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      lappend chain_faults "$name revisits [$next getName]"
      break
    }
    dict set on_chain [$next getName] $name
    incr length
    set root [clock_root $next]
    if {$root ni $domains} {
      lappend domains $root
    }
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} {
    continue
  }
  incr chains
  if {$ended eq ""} {
    lappend chain_faults "$name does not reach $out_name"
  }
  if {[llength $domains] != 1} {
    lappend chain_faults "$name spans clocks $domains"
  }
  puts "INFO  chain $name: $length flops, clock $domains"
}
set loose [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$level eq "ctr_pool"} {
  puts "INFO  partitions' chains are checked at their own level"
}
verdict [expr {$loose == 0 && [llength $chain_faults] == 0 && $chains > 0}] scan/chains \
  "$chains chains, [dict size $on_chain] of [llength $scan_flops] scan flops on a chain[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 4]" : ""}]"

puts "floorplan check of $run at $stage: $failures failed"
if {$failures > 0} {
  exit 1
}
