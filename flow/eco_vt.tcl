set ::clock_tree_built 1
# Threshold-only ECO on the routed database, judged on the extracted wires
# The resizer keeps its own parasitics and does not take a read SPEF: in the ECO stage its
# repairs ran on wire-load models (EST-0027), which on the index read -60.7 ps of hold where
# the extracted wires gave -7.2 ps, and their hold buffers and moves sent 446 nets back to
# the detailed router, which restarted at 10,388 violations. This stage changes only cells'
# threshold flavours. The three flavours share their footprints and pin shapes, so no cell
# moves and no wire changes, and each change is judged on the same extracted parasitics that
# found it. Sign-off judges the result again on its own extraction.
set ::env(CORNERS) {slow fast typical}
source flow/common.tcl
read_db $::env(BUILD)/6_route.odb
source flow/floorplan_util.tcl
source flow/place_util.tcl
source flow/route_util.tcl

set reports $::env(BUILD)/reports
file mkdir $reports
global_connect

# Parasitics, extracted from the routed wires (extract_spef)
set spef $::env(BUILD)/6_route.spef
extract_spef $::env(BUILD)/6_route.odb $spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $spef
}
report_stage_timing "before the ECO"

# Flavours from slowest to fastest, and a cell's flavour from its master's name
set flavours {R L SL}
proc flavour_of {inst} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    return $flavour
  }
  return ""
}

# The master in the next flavour up (+1, faster) or down (-1, slower), or NULL
proc next_master {inst step} {
  set flavour [flavour_of $inst]
  if {$flavour eq ""} {
    return NULL
  }
  set position [expr {[lsearch $::flavours $flavour] + $step}]
  if {$position < 0 || $position >= [llength $::flavours]} {
    return NULL
  }
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_[lindex $::flavours $position]" name
  return [[ord::get_db] findMaster $name]
}

# Share of cells in the fastest flavour, which the plan bounds; counted once, then kept
# up to date by swap
set cells_flavoured 0
set cells_slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[flavour_of $inst] ne ""} {
    incr cells_flavoured
    if {[flavour_of $inst] eq "SL"} {
      incr cells_slvt
    }
  }
}
proc slvt_share {} {
  return [expr {100.0 * $::cells_slvt / max($::cells_flavoured, 1)}]
}
proc swap {inst master} {
  if {[flavour_of $inst] eq "SL"} {
    incr ::cells_slvt -1
  }
  $inst swapMaster $master
  if {[flavour_of $inst] eq "SL"} {
    incr ::cells_slvt
  }
}

# Cells that drive a path's pins, in path order, clock pins and ports left out
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

proc wns {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

set setup_margin 5.0
set hold_margin 3.0
set slvt_bound 34.0

# Whether a swap one flavour faster (step 1) or slower (step -1) stands, given the worst
# slacks before it. A faster cell can break hold on the paths through it; a slower one must
# keep setup above its margin or no worse than before, and hold no worse.
proc swap_stands {step before_max before_min} {
  if {$step > 0} {
    return [expr {[wns min] >= min($before_min, 0.0)}]
  }
  return [expr {[wns max] >= min($before_max, $::setup_margin) && [wns min] >= $before_min}]
}

# The master one flavour up or down, or NULL where there is none or where a faster one would
# take the SLVT share over its bound
proc allowed_master {inst step} {
  if {$step > 0 && [flavour_of $inst] eq "L" && [slvt_share] >= $::slvt_bound} {
    return NULL
  }
  return [next_master $inst $step]
}

# Moves a cell one flavour in the step's direction where allowed_master gives a master, and
# keeps the move if the condition, evaluated in the caller with before_max and before_min
# set to the worst slacks before the move, holds. Returns the new master, or NULL where the
# cell did not move.
proc try_swap {inst step condition} {
  set master [allowed_master $inst $step]
  if {$master eq "NULL"} {
    return NULL
  }
  set old [$inst getMaster]
  upvar 1 before_max before_max before_min before_min
  set before_max [wns max]
  set before_min [wns min]
  swap $inst $master
  if {![uplevel 1 [list expr $condition]]} {
    swap $inst $old
    return NULL
  }
  return $master
}

# Passes over the failing paths, the worst first: each cell on them moves one flavour in the
# step's direction where that stands, faster ones only while the SLVT share stays under its
# bound. Returns the number of cells changed.
proc swap_passes {min_max corner margin step label} {
  set total 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set paths [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    if {[llength $paths] == 0} {
      break
    }
    # A swap updates the timing and frees the paths, so their cells are read first.
    set cell_lists [lmap path $paths {path_cells $path}]
    set changed 0
    foreach cells $cell_lists {
      foreach inst $cells {
        if {[try_swap $inst $step {[swap_stands $step $before_max $before_min]}] ne "NULL"} {
          incr changed
        }
      }
    }
    incr total $changed
    puts [format "%s pass %d: %d cells one flavour %s, setup WNS %.1f ps, hold WNS %.1f ps" \
      $label $pass $changed [expr {$step > 0 ? "faster" : "slower"}] [wns max] [wns min]]
    if {$changed == 0} {
      break
    }
  }
  return $total
}

# Port-register skew
# Sign-off holds the registers on port paths within 5% of the period (50 ps) of their mean
# clock arrival, at every corner. In the index's run 11 the latest of them stood 64 ps after
# the mean at SS: two leaf buffers hung on a 55 fF level-2 net whose 97-ps slew slowed them.
# Each step takes the register furthest from the mean and moves one cell on its clock path
# (leaf first) one flavour faster if it is late or slower if it is early. A move stands only
# if it narrows the spread and setup and hold stand as in the passes below; none moves a
# wire. The arrivals are the latest of the loaded corners, which is SS.
set port_skew_target 40.0
set port_skip_ports {clk scan_en test_mode scan_in scan_out}

# Clock pins of the registers on paths from the data inputs and to the data outputs
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $::port_skip_ports} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[get_name $port] ni $::port_skip_ports} {
      lappend outputs $port
    }
  }
  set insts [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    dict set insts [[get_property $path endpoint] instance] 1
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 100] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      dict set insts [$start instance] 1
    }
  }
  set pins {}
  foreach inst [dict keys $insts] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst findITerm CLK] ne "NULL" && ![regexp {^ICG} [[$db_inst getMaster] getName]]} {
      lappend pins [get_pins [get_full_name $inst]/CLK]
    }
  }
  return $pins
}

# Mean arrival, and the pin furthest from it with its distance (ps, late positive)
proc port_spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set worst_pin ""
  set worst 0.0
  foreach pin $pins arrival $arrivals {
    if {abs($arrival - $mean) > abs($worst)} {
      set worst [expr {$arrival - $mean}]
      set worst_pin $pin
    }
  }
  return [list $mean $worst_pin $worst]
}

# Clock buffers, inverters and gates from a register's clock pin up to the port, leaf first
proc clock_path_cells {pin} {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG|HB)} $master]} {
      break
    }
    lappend cells $inst
    set iterm [$inst findITerm [expr {[regexp {^ICG} $master] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $cells
}

# Whether the spread of the port registers' arrivals is now narrower than worst by 0.5 ps
proc narrows_port_spread {pins worst} {
  return [expr {abs([lindex [port_spread $pins] 2]) < abs($worst) - 0.5}]
}

proc reduce_port_skew {} {
  set pins [port_register_clock_pins]
  if {[llength $pins] == 0} {
    puts "port-register skew: no port registers"
    return 0
  }
  lassign [port_spread $pins] mean pin worst
  puts [format "port-register skew before: %.1f ps at %s (mean %.1f ps, %d registers)" \
    $worst [get_full_name $pin] $mean [llength $pins]]
  set changed 0
  while {abs($worst) > $::port_skew_target} {
    set step [expr {$worst > 0 ? 1 : -1}]
    set moved 0
    foreach inst [clock_path_cells $pin] {
      set master [try_swap $inst $step {[narrows_port_spread $pins $worst]
        && [wns max] >= min($before_max, $::setup_margin) && [wns min] >= min($before_min, 0.0)}]
      if {$master ne "NULL"} {
        lassign [port_spread $pins] mean pin worst
        puts [format "  %s to %s: %.1f ps at %s" [$inst getName] [$master getName] $worst \
          [get_full_name $pin]]
        set moved 1
        incr changed
        break
      }
    }
    if {!$moved} {
      break
    }
  }
  puts [format "port-register skew after: %.1f ps at %s (mean %.1f ps), %d cells changed" \
    $worst [get_full_name $pin] $mean $changed]
  return $changed
}
set swaps_skew [reduce_port_skew]

# Setup at the slow corner first, then hold at the fast corner.
set swaps_up [swap_passes max slow $setup_margin 1 setup]

# Clock gates whose enable still misses setup
# A clock gate sits high in its tree, well ahead of the registers whose clock it gates, so
# the enable has less than a period from the registers that launch it. In the top's run 11
# the head's data clock gate was clocked at 215 ps and the register that launched its enable
# at 517 ps, and after the setup passes above its enable still missed by 7.2 ps with every
# cell on the path in the fastest flavour. This step moves the cells on such a gate's own
# clock path (leaf first) one flavour slower, which clocks the gate, and the registers behind
# it, later. A move stands only if the endpoint's setup slack improves by at least 0.5 ps, the
# worst setup slack does not fall and hold stays as the passes require; the worst slack is
# the minimum over every path, so no other path falls below it. Where two endpoints share the
# worst slack, each is taken in turn.
# A register that still misses setup gets the same step on its capture clock, but only while
# the miss is a real one (below 0 ps, not merely inside the margin): its leaf clocks its
# neighbours too. In top run 13 the setup passes left -9.0 ps from the head's unsent-lane
# registers into the skid's copy slots, with every cell on the paths in the fastest flavour.
# Where no cell on the capture clock moves, the endpoint's own cell moves one flavour faster
# (a faster flop or gate needs less setup time), and then the cells on the launching
# register's clock path, leaf first, which clocks it earlier; each under the same rule. In top run 14 the step
# stopped at -3.1 ps, from u_sched.u_head.want[174] into a copy slot, with the capture
# clock's last three buffers already in the slowest flavour and the others held by other
# paths.
proc delay_gate_clocks {} {
  set changed 0
  for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 \
      -endpoint_path_count 1 -slack_max $::setup_margin -sort_by_slack]
    if {[llength $paths] == 0} {
      break
    }
    # Timing queries free the paths, so both ends are read first.
    set endpoint [get_property [lindex $paths 0] endpoint]
    set start [get_property [lindex $paths 0] startpoint]
    set inst [sta::sta_to_db_inst [$endpoint instance]]
    set master [$inst getMaster]
    if {![regexp {^ICG} [$master getName]]
        && !([$master isSequential] && [$master getType] ne "BLOCK" && [wns max] < 0.0)} {
      break
    }
    set moved 0
    set ::gate_endpoint $endpoint
    set ::gate_endpoint_slack [get_property $endpoint slack_max]
    # moves to try, in order: {cell step}
    set moves {}
    foreach cell [clock_path_cells [get_pins [get_full_name [$endpoint instance]]/CLK]] {
      lappend moves [list $cell -1]
    }
    lappend moves [list $inst 1]
    if {![get_property $start is_port]} {
      set launch [get_pins -quiet [get_full_name [$start instance]]/CLK]
      if {[llength $launch]} {
        foreach cell [clock_path_cells $launch] {
          lappend moves [list $cell 1]
        }
      }
    }
    foreach move $moves {
      lassign $move cell step
      set new [try_swap $cell $step {[wns max] >= $before_max
        && [get_property $::gate_endpoint slack_max] >= $::gate_endpoint_slack + 0.5
        && [wns min] >= min($before_min, 0.0)}]
      if {$new ne "NULL"} {
        puts [format "  %s to %s for %s: setup WNS %.1f ps, hold WNS %.1f ps" [$cell getName] \
          [$new getName] [$inst getName] [wns max] [wns min]]
        set moved 1
        incr changed
        break
      }
    }
    if {!$moved} {
      break
    }
  }
  puts [format "clock gates and registers: %d cells moved, setup WNS %.1f ps" $changed [wns max]]
  return $changed
}
set swaps_gate [delay_gate_clocks]
set swaps_down [swap_passes min fast $hold_margin -1 hold]
puts [format "threshold swaps: %d for port skew, %d faster, %d on gate and register clocks, %d slower; SLVT share %.1f%%" \
  $swaps_skew $swaps_up $swaps_gate $swaps_down [slvt_share]]
report_stage_timing "after the ECO"

# Detailed routing after some nets lost their wires
# On a routed database the router can stop with DRT-1231, a pin without an access point,
# on a net that kept its wires (revision B's top, run 1: the scan enable pin of a skid
# register). That net then loses its wires too, and the router runs again, up to three
# times; any other error stops the stage.
proc detailed_route_again {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match "*DRT-1231*" $message] || [llength $pins] == 0 || $attempt == 3} {
      error $message
    }
    foreach {whole name} $pins {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names pin $name, whose instance the database lacks"
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "DRT-1231 at $name: net [$net getName] loses its wires, and the router runs again"
    }
  }
}

# Edge guards beside a partition or macro
# Revision B's top (run 1) ended the route stage and a reroute of the marked nets with M2
# spacing markers of 13 nm between top nets and u_bank1's west edge (x 221.184 um). Each was
# the M2 enclosure of a VIA23 on the last M3 track before that edge (x 221.157 um): an M3 wire
# there keeps its 18 nm from the bank's M3 obstruction, but a via's M2 enclosure reaches
# 221.171 um, 13 nm from the bank's M2 obstruction. The router took that track when the column
# channel's other tracks were full and left the markers after 20 iterations, both times. For
# each partition or macro that a marker names, a routing obstruction one pitch wide covers the
# nearest tracks of the layer above the marked layer along the partition's two edges across
# that layer's direction (M3: west and east), and every net with a wire or via on that layer
# inside it loses its wires, so the router routes them on other tracks.
proc guard_partition_edges {insts layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set strips {}
  foreach inst $insts layer $layers {
    set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    set pitch [$above getPitch]
    set box [$inst getBBox]
    if {[$above getDirection] eq "VERTICAL"} {
      set edges [list [list [expr {[$box xMin] - $pitch}] [$box yMin] [$box xMin] [$box yMax]] \
        [list [$box xMax] [$box yMin] [expr {[$box xMax] + $pitch}] [$box yMax]]]
    } else {
      set edges [list [list [$box xMin] [expr {[$box yMin] - $pitch}] [$box xMax] [$box yMin]] \
        [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $pitch}]]]
    }
    foreach edge $edges {
      lassign $edge x1 y1 x2 y2
      odb::dbObstruction_create $block $above $x1 $y1 $x2 $y2
      lappend strips [list $above $x1 $y1 $x2 $y2]
      puts [format "edge guard on %s beside %s: %.3f %.3f %.3f %.3f um" [$above getName] \
        [$inst getName] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] \
        [expr {$y2 / 1000.0}]]
    }
  }
  if {[llength $strips] == 0} {
    return {}
  }
  # Nets with a shape on a guarded layer inside a guard
  set names {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set shape_layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set shape_layers [list [$shape getTechLayer]]
        }
        foreach strip $strips {
          lassign $strip layer x1 y1 x2 y2
          if {[lsearch -exact $shape_layers $layer] >= 0 && [$shape xMax] > $x1 && \
              [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Router violations left by the route stage
# Detailed routing stops after 20 iterations, and a level's corner can end there with a few
# markers; the index's u_pipe1 table corner ended with 4 shorts once its supply pins changed.
# The nets in the route stage's final markers lose their wires, and the router routes them
# again around the rest, which it keeps. Where a marker lies between a net and a partition,
# the partition's edges get guards first (above).
proc reroute_marked_nets {} {
  set report $::env(BUILD)/reports/6_route_drc.rpt
  if {![file exists $report]} {
    error "no router report of the route stage: $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set names {}
  foreach {whole sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    # Split, not a list: net names keep their escaped brackets.
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        lappend names $name
      }
    }
  }
  # Partitions in markers, with the marked layer from the marker's box line
  set guard_keys {}
  set guard_insts {}
  set guard_layers {}
  foreach {whole sources layer_name} \
      [regexp -all -inline {srcs:([^\n]*)\n[^\n]*on Layer (\S+)} $text] {
    foreach source [split [string trim $sources]] {
      if {[regexp {^inst:(.*)$} $source -> name]} {
        set inst [$block findInst $name]
        set layer [$tech findLayer $layer_name]
        if {$inst eq "NULL" || $layer eq "NULL"} {
          error "router report names instance $name on layer $layer_name, which the database lacks"
        }
        set key "$name $layer_name"
        if {[[$inst getMaster] isBlock] && [$layer getType] eq "ROUTING" && \
            [lsearch -exact $guard_keys $key] < 0} {
          lappend guard_keys $key
          lappend guard_insts $inst
          lappend guard_layers $layer
        }
      }
    }
  }
  set names [lsort -unique $names]
  set markers [regexp -all {violation type:} $text]
  if {$markers == 0} {
    puts "router violations after the route stage: none"
    return
  }
  if {[llength $names] == 0} {
    error "$markers router violations after the route stage, and none names a net"
  }
  set names [lsort -unique [concat $names [guard_partition_edges $guard_insts $guard_layers]]]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "router report names net $name, which the database lacks"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "router violations after the route stage: $markers; rerouting [llength $names] nets: $names"
  detailed_route_again $::env(BUILD)/reports/6_eco_drc.rpt
  check_antennas -report_file $::env(BUILD)/reports/6_eco_antennas.rpt
  global_connect
  puts "router violations after the ECO's reroute: [drt::detailed_route_num_drvs]"
}
reroute_marked_nets

# The nets that an ECO step changed lose their wires and are routed again, after a
# global_route -start_incremental ahead of the changes; their parasitics are then extracted
# again in a session of their own and read for every corner. The tag names the reports.
proc route_changed_nets {touched tag} {
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/6_eco_${tag}_congestion.rpt
  detailed_route_again $::env(BUILD)/reports/6_eco_${tag}_drc.rpt
  check_antennas -report_file $::env(BUILD)/reports/6_eco_${tag}_antennas.rpt
  global_connect
  puts "router violations after the $tag: [drt::detailed_route_num_drvs]"

  set db $::env(BUILD)/6_eco_${tag}.odb
  set spef $::env(BUILD)/6_eco_${tag}.spef
  write_db $db
  extract_spef $db $spef
  file delete $db
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
}

# Buffers for the last slew and hold misses, for the runs that the Makefile names
# (ECO_BUFFERS=1)
# The flavour swaps above move no wire, so a long net whose load pin misses the slew limit
# on the extracted wires stays over it, and a hold miss whose cells are all in the slowest
# flavour stays short. In revision B's index (run 3), sign-off read 408.8 ps at
# u_pipe0_write_buffer_60/A against 320 ps: repair buffer wire4834 in the middle channel
# (79, 109 um) drives it 100 um away, beside the north-west table (16, 145), and the route
# stage's repairs on global-route wires had left the net whole. Its reset input
# (rst_n into rst_logic_n, whose register hangs late on its leaf) ended this stage at
# -3.3 ps of hold on the extracted wires, with every cell on the path in the slowest
# flavour, where sign-off read +0.06 ps. Each load pin over the slew limit less the margin
# gets a buffer half-way along the Manhattan path from its driver, which drives that pin
# alone; each hold endpoint under the hold margin with setup to spare gets a hold buffer
# at its pin. Only the new cells are legalized, and only the changed nets are routed again.
# Revision A's runs meet both at sign-off without this step.
proc slew_buffer_spot {driver load} {
  lassign [pin_center $driver] x1 y1
  lassign [pin_center $load] x2 y2
  set half [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / 2}]
  set spots {}
  # along x first, then along y first
  foreach order {xy yx} {
    set x $x1
    set y $y1
    set left $half
    foreach axis [split $order {}] {
      set span [expr {$axis eq "x" ? $x2 - $x1 : $y2 - $y1}]
      set step [expr {min(abs($span), $left) * ($span < 0 ? -1 : 1)}]
      if {$axis eq "x"} {
        set x [expr {$x + $step}]
      } else {
        set y [expr {$y + $step}]
      }
      set left [expr {$left - abs($step)}]
    }
    lappend spots [list $x $y]
  }
  # the first spot that no memory or partition covers
  foreach spot $spots {
    lassign $spot x y
    set free 1
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set free 0
        }
      }
    }
    if {$free} {
      return $spot
    }
  }
  return [lindex $spots 0]
}

proc repair_by_buffers {slew_margin slew_master hold_margin hold_master setup_room} {
  set block [ord::get_db_block]
  set limit [sta::max_slew_check_limit]
  # {load pin, driver pin, reason, master, spot}
  set loads {}
  set worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit - $slew_margin} {
        lappend loads [list $iterm $driver [format "slew %.1f ps" $slew] $slew_master \
          [slew_buffer_spot $driver $iterm]]
      }
    }
  }
  puts [format "data slew before the buffers: worst %.1f ps, %d load pins over %.1f ps" \
    $worst [llength $loads] [expr {$limit - $slew_margin}]]
  set holds 0
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
    set pin [[$path vertex] pin]
    set hold [sta::time_sta_ui [$path slack]]
    set setup [get_property $pin slack_max]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $setup < $setup_room} {
      puts [format "hold %.1f ps at %s left: setup %.1f ps" $hold [get_full_name $pin] $setup]
      continue
    }
    lappend loads [list $iterm [[$iterm getNet] getFirstOutput] [format "hold %.1f ps" $hold] \
      $hold_master [pin_center $iterm]]
    incr holds
  }
  puts "hold endpoints under $hold_margin ps with setup over $setup_room ps: $holds"
  if {![llength $loads]} {
    return
  }

  # Routing layers as in the route stage; the level's file may tighten the slew limit for
  # that stage, and the SDC's limit is set again after it.
  set max_layer M5
  set clock_min_layer M2
  set level_route flow/$::env(LEVEL)/route.tcl
  if {[file exists $level_route]} {
    source $level_route
  }
  set_max_transition $limit [current_design]
  set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment M2-$max_layer 0.10

  global_route -start_incremental
  set index 0
  set new {}
  set touched {}
  foreach load $loads {
    lassign $load iterm driver reason master_name spot
    lassign $spot x y
    set master [[ord::get_db] findMaster $master_name]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master "eco_buffer_$index"]
    set branch [odb::dbNet_create $block "eco_buffer_${index}_net"]
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend new $buffer
    lappend touched $net
    puts [format "%s (%s): %s %s at %.3f %.3f um on %s" [$iterm getName] $reason [$buffer getName] \
      $master_name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$net getName]]
    incr index
  }
  global_connect

  # Only the new buffers move in legalization.
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new $inst] < 0} {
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
  foreach buffer $new {
    lassign [$buffer getLocation] x y
    puts [format "%s legalized at %.3f %.3f um" [$buffer getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  route_changed_nets $touched buffers
  foreach load $loads {
    set name [[lindex $load 0] getName]
    set pin [sta::find_pin $name]
    puts [format "%s after the buffers: slew %.1f ps, hold %.1f ps, setup %.1f ps" $name \
      [get_property $pin slew_max] [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  report_stage_timing "after the buffers"
}
if {[info exists ::env(ECO_BUFFERS)] && $::env(ECO_BUFFERS)} {
  repair_by_buffers 16.0 BUFx6f_ASAP7_75t_L $hold_margin HB1xp67_ASAP7_75t_R 50.0
}

# Hold buffers that the extracted wires show unneeded, for the runs that the Makefile names
# (ECO_HOLD_RECOVERY=1)
# The tree stage repairs hold on placement wires with a margin of 15 ps, and the route stage
# on global-route wires with 5 ps more hold uncertainty than sign-off and a margin of 12 ps,
# so that hold still stands once the wires are extracted. Top run 15 ended with 1,212 hold
# buffers. Read on sign-off's extraction at FF, the 268 paths from the index's lane outputs
# into the merge registers held 215 of them, and without their delay 200 of those paths would
# have kept a median of 11.8 ps of hold slack; 266 of the buffers (23.5 um2) stand in the
# spine segment between u_bank0 and u_index, whose 60.2% is over the plan's budget of 60%.
# Each hold buffer whose removal leaves every path through it at least recovery_hold_margin of
# hold at every corner, counted on the extracted wires, goes: its loads move to its input net.
# The moved pins have no extracted wire until the nets are routed again, and a missing wire
# only makes their arrival earlier, so the check errs on the side of hold. The input net's
# driver must have recovery_setup_room of setup, since it takes the loads and their wire.
# The changed nets are then routed again and extracted, and the hold passes above run once
# more on those wires.
# No run takes this step (HOLD_RECOVERY_RUNS in the Makefile is empty). On run 15's routed
# database it took out 102 buffers (7.6 um2) and the spine segment read 59.8%, with setup at
# +12.9 ps and hold at +7.5 ps on the wires extracted again. The router, in the ECO's own
# session, then read 764 violations, 715 of them spacing on M1 and M2 between a clock net
# (which carries a non-default rule) and its neighbours, and stayed at 764 from its 6th
# iteration to its last while it moved untouched nets. Sign-off's routing check, which holds
# such nets to the LEF's spacing, found one real violation among those moves: net11165, 13 nm
# from u_bank0's west edge on M2, the case of revision B's edge guards.
set recovery_hold_margin 15.0
set recovery_setup_room 50.0

# Layers as the level's route file sets them. The file is not sourced here: it also sets the
# clock uncertainties and slew target of the route stage's repairs.
proc level_routing_layers {} {
  set max_layer M5
  set clock_min_layer M2
  set level_route flow/$::env(LEVEL)/route.tcl
  if {[file exists $level_route]} {
    set file [open $level_route]
    set text [read $file]
    close $file
    regexp -line {^set max_layer (\S+)$} $text -> max_layer
    regexp -line {^set clock_min_layer (\S+)$} $text -> clock_min_layer
  }
  return [list $max_layer $clock_min_layer]
}

# A hold buffer: its input and output nets and its loads, or {} where it is not one that
# can go (a port on its output net, or a net that is not a plain signal)
proc hold_buffer_nets {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  if {$in eq "NULL" || $out eq "NULL" || [$in getSigType] ne "SIGNAL" || [$out getSigType] ne "SIGNAL"} {
    return {}
  }
  if {[llength [$out getBTerms]] || [$in getFirstOutput] eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  return [list $in $out $loads]
}

proc pins_hold {iterms} {
  set worst 1e9
  foreach iterm $iterms {
    set worst [expr {min($worst, [get_property [sta::find_pin [$iterm getName]] slack_min])}]
  }
  return $worst
}

proc recover_hold_buffers {margin setup_room} {
  set block [ord::get_db_block]
  set limit [sta::max_slew_check_limit]
  # Candidates, the most room first: hold slack at the output less the buffer's delay
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || [hold_buffer_nets $inst] eq {}} {
      continue
    }
    set name [$inst getName]
    set a [sta::find_pin $name/A]
    set y [sta::find_pin $name/Y]
    set delay [expr {max([get_property $y arrival_min_rise] - [get_property $a arrival_min_rise],
                         [get_property $y arrival_min_fall] - [get_property $a arrival_min_fall])}]
    set room [expr {[get_property $y slack_min] - $delay}]
    if {$room >= $margin} {
      lappend candidates [list $name $room]
    }
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  puts [format "hold buffers: %d with an estimated %.1f ps left without them" \
    [llength $candidates] $margin]

  lassign [level_routing_layers] max_layer clock_min_layer
  set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment M2-$max_layer 0.10
  global_route -start_incremental
  set touched {}
  set removed 0
  set area 0.0
  set kept 0
  foreach candidate $candidates {
    set name [lindex $candidate 0]
    set inst [$block findInst $name]
    set nets [hold_buffer_nets $inst]
    if {$nets eq {}} {
      continue
    }
    lassign $nets in out loads
    set driver [$in getFirstOutput]
    if {[get_property [sta::find_pin [$driver getName]] slack_max] < $setup_room} {
      incr kept
      continue
    }
    set before_max [wns max]
    set master [$inst getMaster]
    set out_name [$out getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    set slew 0.0
    foreach iterm $loads {
      set slew [expr {max($slew, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
    }
    if {[pins_hold $loads] >= $margin && $slew <= $limit \
        && [wns max] >= min($before_max, $::setup_margin)} {
      lappend touched $in
      incr removed
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      continue
    }
    # Put back as it was
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block $out_name]
    $out setSigType SIGNAL
    [$inst findITerm A] connect $in
    [$inst findITerm Y] connect $out
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    # The output net lost its wires with the buffer, so it is routed again.
    lappend touched $out
    incr kept
  }
  global_connect
  puts [format "hold buffers removed: %d (%.1f um2), %d kept; %d nets to route again" $removed $area $kept \
    [llength [lsort -unique $touched]]]
  if {$removed == 0} {
    global_route -end_incremental
    return
  }
  route_changed_nets $touched hold_recovery
  report_stage_timing "after the hold-buffer recovery, extracted again"
  set swaps [swap_passes min fast $::hold_margin -1 hold]
  puts [format "hold passes after the recovery: %d cells one flavour slower" $swaps]
  report_stage_timing "after the hold-buffer recovery"
}
if {[info exists ::env(ECO_HOLD_RECOVERY)] && $::env(ECO_HOLD_RECOVERY)} {
  recover_hold_buffers $recovery_hold_margin $recovery_setup_room
}

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_eco_hold.rpt
report_utilization $reports/6_eco_util.rpt
write_db $::env(BUILD)/6_eco.odb
