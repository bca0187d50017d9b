set ::clock_tree_built 1
# Sign-off judges clock slew at the typical corner, so the session loads it beside the two repair corners.
set ::env(CORNERS) {slow fast typical}
source flow/common.tcl
read_db $::env(BUILD)/6_route.odb
source flow/floorplan_util.tcl
source flow/place_util.tcl
source flow/route_util.tcl

set reports $::env(BUILD)/reports
file mkdir $reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
unset_dont_use [get_lib_cells HB*]
global_connect

# Layers, as in the routing stage
set max_layer M5
set clock_min_layer M2
set level_route flow/$::env(LEVEL)/route.tcl
if {[file exists $level_route]} {
  source $level_route
}
set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.10

# Parasitics
# Extracted from the routed wires (extract_spef), so that the stage needs no earlier sign-off run.
set spef $::env(BUILD)/6_route.spef
extract_spef $::env(BUILD)/6_route.odb $spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $spef
}
report_stage_timing "before the ECO"

# Worst slew at a pin, and worst delay of the wire into it, at one corner in ps
proc pin_slew {pin corner} {
  set scene [sta::find_scene $corner]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [sta::time_ui_sta [$vertex slew_scenes_string $edge [list $scene] max false 6]]
      set worst [expr {max($worst, $slew * 1e12)}]
    }
  }
  return $worst
}

proc wire_delay {pin corner} {
  set scene [sta::find_scene $corner]
  set worst 0.0
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      foreach arc [$edge timing_arcs] {
        set worst [expr {max($worst, [$edge arc_delay $arc $scene max] * 1e12)}]
      }
    }
  }
  $edges finish
  return $worst
}

# Cells and pin counts before the changes
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
set pin_counts [dict create]
foreach net [[ord::get_db_block] getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental

# Clock slew
# Sign-off holds register clock pins to 60 ps at the typical corner, and the margin leaves
# room for rerouted wires. A leaf with a pin over that gets a second buffer at the centre of
# its sinks, which takes them all, and the leaf buffer then drives only that buffer's input.
# In the bank such a leaf crosses a memory column, where M2 to M4 are blocked and the wire
# detours around the memories, so a larger driver alone gains little. The parent and root
# nets are left alone, since the root net came out 15 ps slower when it was rerouted among
# the finished wires.
set slew_limit 60.0
set slew_margin 5.0
set leaves {}
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set slew [pin_slew $pin typical]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew > $slew_limit - $slew_margin} {
    lappend leaves [sta::sta_to_db_net [$pin net]]
  }
}
set leaves [lsort -unique $leaves]
puts [format "clock slew at typical before the ECO: %.1f ps, %d leaves over %.1f ps" \
  $worst_slew [llength $leaves] [expr {$slew_limit - $slew_margin}]]

set block [ord::get_db_block]
set index 0
foreach net $leaves {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    puts "clock net [$net getName]: not driven by a buffer, left as it is"
    continue
  }
  set buffer [$driver getInst]

  set sinks {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend sinks $iterm
      lassign [pin_center $iterm] px py
      incr x $px
      incr y $py
    }
  }

  # The leaf's wire becomes the new buffer's feed. The session has no parasitics for it until it
  # is routed again, so the feed takes the wire's extracted delay and slew to its sinks, which
  # err late by a few ps now that it ends in one pin.
  set wire [dict create]
  foreach corner $corners {
    set delay 0.0
    set slew 0.0
    foreach iterm $sinks {
      set pin [sta::find_pin [$iterm getName]]
      set delay [expr {max($delay, [wire_delay $pin $corner])}]
      set slew [expr {max($slew, [pin_slew $pin $corner])}]
    }
    dict set wire $corner [list $delay $slew]
  }

  # BUFx12f takes the slow edge at the end of that wire 10 ps faster than BUFx12 at SS.
  regsub {^BUFx[0-9]+f?} [[$buffer getMaster] getName] BUFx12f master
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_slew_$index"]
  set leaf_net [odb::dbNet_create $block "clknet_slew_$index"]
  $leaf_net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  [$leaf findITerm A] connect $net
  [$leaf findITerm Y] connect $leaf_net
  $leaf setLocation [expr {$x / [llength $sinks] - [[$leaf getMaster] getWidth] / 2}] [expr {$y / [llength $sinks]}]
  $leaf setPlacementStatus PLACED

  dict for {corner values} $wire {
    lassign $values delay slew
    set_assigned_delay -net -scene $corner -from [get_pins [$buffer getName]/Y] \
      -to [get_pins [$leaf getName]/A] $delay
    set_assigned_transition -scene $corner $slew [get_pins [$leaf getName]/A]
  }
  puts [format "clock net %s: %d sinks moved to %s, fed over %.1f ps of wire with %.1f ps of slew at typical" \
    [$net getName] [llength $sinks] [$leaf getName] {*}[dict get $wire typical]]
  incr index
}

# Repairs
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_utilization 80
global_connect
report_stage_timing "after the repairs"

# New, moved and resized cells are legalized around the rest.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
    lappend unchanged $inst
  }
}
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
adopt_into_regions
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
global_connect

# Wires of every net with a new, moved or resized cell are routed again.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL"} {
    continue
  }
  if {![dict exists $pin_counts [$net getName]] || [dict get $pin_counts [$net getName]] != [llength [$net getITerms]]} {
    odb::dbWire_destroy [$net getWire]
    incr touched
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getMaster] [$inst getLocation]]} {
      odb::dbWire_destroy [$net getWire]
      incr touched
      break
    }
  }
}
puts "nets routed again: $touched"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 20 -verbose 1
check_antennas -report_file $reports/6_eco_antennas.rpt
global_connect
report_utilization $reports/6_eco_util.rpt
write_db $::env(BUILD)/6_eco.odb
