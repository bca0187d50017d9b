# Partition clocks at the top
#
# The tree builder hangs the partitions on a macro tree of their own and pads the register
# tree to match their insertion delays. On the first top tree that padding was a chain of
# 37 buffers (900 ps) and the macro tree ran one 214 fF wire to the index, which left setup
# at -506 ps and hold at -474 ps. The partitions therefore leave the clock net for the build,
# as the memories do in a partition. Afterwards each one is fed straight from the clock pin,
# through a delay chain that brings its registers (pin arrival plus the view's insertion
# delay) to the mean arrival of the top's own registers.

set max_utilization 95
set partition_masters {ctr_bank ctr_index}

source flow/clock_leaves.tcl
set leaf_reach 40.0
set leaf_slew_limit 60.0
set partition_buffer BUFx12_ASAP7_75t_L
set partition_delay_step 24.0

proc partition_clock_pins {} {
  set pins {}
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $::partition_masters} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Clock gates beside their registers
# The head's data gate clocks 249 registers spread over the spine and the west bank
# column (x 114 to 228 um, y 4 to 201 um). The tree builder put that one gate near the
# root, clocked at 208 ps against about 590 ps at the registers that launch its enable, so
# the enable path lost 380 ps of its cycle. It was the worst setup path after global
# routing in runs 11 and 12, and the only one left at run 11's route gate (-28.8 ps).
# Before the tree, a gate that clocks more than split_gate_sinks registers is split into
# copies, each with the registers of one group found by k-means on their locations, and
# each placed beside the register nearest its group's centre. The copies share the gate's
# clock, enable and test inputs, so the logic is unchanged; the tree then reaches each copy
# late, with a short tree of its own below it.
set split_gate_sinks 64
set split_group_size 32

proc split_clock_gates {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        lappend sinks [list $iterm {*}[pin_center $iterm]]
      }
    }
    set n [llength $sinks]
    if {$n <= $::split_gate_sinks} {
      continue
    }
    set k [expr {($n + $::split_group_size - 1) / $::split_group_size}]
    # k-means from sinks spread evenly along the longer side of their box
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set centres {}
    for {set i 0} {$i < $k} {incr i} {
      set sink [lindex $sorted [expr {int(($i + 0.5) * $n / $k)}]]
      lappend centres [lrange $sink 1 2]
    }
    for {set iteration 0} {$iteration < 50} {incr iteration} {
      set groups [lrepeat $k {}]
      foreach sink $sinks {
        lassign $sink iterm x y
        set best 0
        set best_distance Inf
        for {set i 0} {$i < $k} {incr i} {
          lassign [lindex $centres $i] cx cy
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        lset groups $best [concat [lindex $groups $best] [list $sink]]
      }
      set moved {}
      for {set i 0} {$i < $k} {incr i} {
        set group [lindex $groups $i]
        if {$group eq {}} {
          lappend moved [lindex $centres $i]
          continue
        }
        set sx 0.0
        set sy 0.0
        foreach sink $group {
          set sx [expr {$sx + [lindex $sink 1]}]
          set sy [expr {$sy + [lindex $sink 2]}]
        }
        lappend moved [list [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]]
      }
      if {$moved eq $centres} {
        break
      }
      set centres $moved
    }
    # one copy a group; the gate itself keeps the first
    set name [$gate getName]
    set inputs {}
    foreach term {CLK ENA SE} {
      lappend inputs $term [[$gate findITerm $term] getNet]
    }
    for {set i 0} {$i < $k} {incr i} {
      set group [lindex $groups $i]
      if {$group eq {}} {
        continue
      }
      if {$i == 0} {
        set copy $gate
        set net $gclk
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "${name}_split$i"]
        foreach {term input} $inputs {
          if {$input ne "NULL"} {
            [$copy findITerm $term] connect $input
          }
        }
        set net [odb::dbNet_create $block "[$gclk getName]_split$i"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
      }
      # beside the register nearest the group's centre
      lassign [lindex $centres $i] cx cy
      set nearest {}
      set best_distance Inf
      foreach sink $group {
        set distance [expr {abs([lindex $sink 1] - $cx) + abs([lindex $sink 2] - $cy)}]
        if {$distance < $best_distance} {
          set nearest [[lindex $sink 0] getInst]
          set best_distance $distance
        }
      }
      $copy setLocation {*}[$nearest getLocation]
      $copy setPlacementStatus PLACED
      puts [format "clock gate %s: %d registers, centre %.1f %.1f um" [$copy getName] \
        [llength $group] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
    }
    puts "clock gate $name: $n registers split into $k groups"
  }
}

# Far sinks of a leaf get buffers of their own
# On run 13 the split left one register of the head's data gate, entry[47], alone in the
# column channel at (220, 176) um, 50 um from the nearest register of its group. The tree
# hung it on a leaf with seven registers near (187, 197) um, and the leaf repair's one buffer
# at the centre of all eight then reached it over 54 um of wire: 44.1 ps of clock slew on
# placement wires, 74.0 ps at TT on sign-off's parasitics, against 60 ps. A larger driver
# read 69.9 to 72.7 ps, since the wire sets it.
# Before the leaf repair, the registers of a leaf that reaches farther than leaf_reach are
# grouped, two registers joining one group where they lie within leaf_link of each other.
# Where that gives more than one group, each group gets a buffer amid its registers, so the
# long wire ends at a buffer's input and every register's own wire is short. Sign-off judges
# clock slew at the register pins. A leaf with one group keeps the leaf repair's buffer.
set leaf_link 20.0

proc split_far_leaves {port} {
  set block [ord::get_db_block]
  set added 0
  foreach entry [clock_tree_nets $port] {
    set net [lindex $entry 0]
    set pins [register_clock_pins $net]
    if {![llength $pins] || [drives_clock_buffers $net]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lappend sinks [list $iterm {*}[pin_center $iterm]]
    }
    set reach 0
    foreach sink $sinks {
      set reach [expr {max($reach, [distance [lrange $sink 1 2] [pin_center $driver]])}]
    }
    if {[microns $reach] <= $::leaf_reach} {
      continue
    }
    # single-linkage groups
    set link [ord::microns_to_dbu $::leaf_link]
    set groups {}
    set left $sinks
    while {[llength $left]} {
      set group [list [lindex $left 0]]
      set left [lrange $left 1 end]
      for {set i 0} {$i < [llength $group]} {incr i} {
        set member [lindex $group $i]
        set rest {}
        foreach sink $left {
          if {[distance [lrange $sink 1 2] [lrange $member 1 2]] <= $link} {
            lappend group $sink
          } else {
            lappend rest $sink
          }
        }
        set left $rest
      }
      lappend groups $group
    }
    if {[llength $groups] < 2} {
      continue
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set master [expr {[llength $group] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_far_$added"]
      set local [odb::dbNet_create $block "clknet_far_$added"]
      $local setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $local
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $local
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "far leaf: %s, %d of %d sinks to %s at (%.1f, %.1f), %.1f um from the leaf's driver" \
        [$net getName] [llength $group] [llength $sinks] [$buffer getName] [microns $x] [microns $y] \
        [microns [distance [list $x $y] [pin_center $driver]]]]
      incr added
    }
  }
  puts "far leaves: $added buffers added"
}

proc before_tree {} {
  set ::partition_pins {}
  foreach iterm [partition_clock_pins] {
    lappend ::partition_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
  puts "partitions off the clock net: [llength $::partition_pins] pins"
  split_clock_gates
}

# Insertion delay of a partition's view at the slow corner, from its Liberty
proc view_insertion {master} {
  foreach block $::blocks {
    if {[file tail $block] ne $master} {
      continue
    }
    set file [open ${block}_slow.lib]
    set text [read $file]
    close $file
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
      return $value
    }
  }
  error "no insertion delay in the slow view of $master"
}

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register clock pins reached by clk"
  }
  return [expr {$total / $count}]
}

proc new_clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::partition_buffer] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

proc after_tree {} {
  split_far_leaves clk
  repair_clock_leaves clk

  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set trunk [$port getNet]
  lassign [$port getFirstPinLocation] found root_x root_y

  # Feeds: a buffer beside the clock pin, a buffer beside the partition's pin, and repair
  # between them
  set feeds {}
  set index 0
  foreach pin $::partition_pins {
    lassign $pin name term
    set inst [$block findInst $name]
    set iterm [$inst findITerm $term]
    lassign [pin_center $iterm] x y
    set start [new_clock_buffer "clkbuf_part_${index}_tap" $trunk $root_x $root_y]
    set end [new_clock_buffer "clkbuf_part_${index}_pin" $start $x $y]
    $iterm connect $end
    lappend feeds [list $name $index $start]
    incr index
  }
  adopt_into_regions
  detailed_placement
  estimate_parasitics -placement
  repair_clock_nets

  # Delay to the top's registers
  set ::clock_tree_built 1
  load_constraints
  estimate_parasitics -placement
  set target [mean_register_arrival]
  foreach feed $feeds {
    lassign $feed name index start
    set inst [$block findInst $name]
    set insertion [view_insertion [[$inst getMaster] getName]]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set steps [expr {max(0, int(round(($target - $insertion - $arrival) / $::partition_delay_step)))}]
    set tap [$block findInst "clkbuf_part_${index}_tap"]
    lassign [$tap getLocation] tap_x tap_y
    set net [[$tap findITerm A] getNet]
    for {set step 0} {$step < $steps} {incr step} {
      set net [new_clock_buffer "clkbuf_part_${index}_delay$step" $net $tap_x $tap_y]
    }
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    puts [format "partition %s: pin at %.1f ps, view insertion %.1f ps, registers at %.1f ps, %d delay buffers" \
      $name $arrival $insertion $target $steps]
  }
  adopt_into_regions
  detailed_placement
  estimate_parasitics -placement
  foreach feed $feeds {
    set name [lindex $feed 0]
    puts [format "partition %s: pin at %.1f ps after the delay" $name \
      [get_property [get_pins $name/clk] arrival_max_rise]]
  }
  restitch_scan_by_leaf
}

# Scan chains by clock leaf
# The place stage stitches each chain by position within each clock gate's registers, and
# the tree then spreads those registers over many leaves, so a chain stepped from leaf to
# leaf every few registers. In top run 14, 1,452 of the 2,637 hold buffers stood on scan
# inputs. Each chain of the core clock is stitched again after the tree: a leaf's
# registers in a row, and the leaves in a greedy walk from the scan input to the nearest
# leaf that is not clocked more than leaf_slack later than the last, or to a later one at a
# cost per ps.
set leaf_slack 5.0
set leaf_late_cost 2.0

proc chain_flops {index} {
  set block [ord::get_db_block]
  set start [port_buffer [find_bterm "scan_in\[$index\]"]]
  set stop [port_buffer [find_bterm "scan_out\[$index\]"]]
  set net [[$start findITerm Y] getNet]
  set flops {}
  set buffers {}
  while {1} {
    set next {}
    set frontier [list $net]
    while {[llength $frontier] && $next eq ""} {
      set more {}
      foreach n $frontier {
        foreach iterm [$n getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {$inst eq $stop} {
            set next stop
          } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            set next $inst
          } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lappend more [[$inst findITerm Y] getNet]
          }
        }
        if {$next ne ""} {
          break
        }
      }
      set frontier $more
    }
    if {$next eq ""} {
      error "scan chain $index breaks after [llength $flops] flops"
    }
    if {$next eq "stop"} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return [list $flops $buffers]
}

proc restitch_chain {index arrivals} {
  set block [ord::get_db_block]
  lassign [chain_flops $index] flops buffers

  # Leaves: registers, centre and mean clock arrival
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set items {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    set sum_t 0.0
    foreach flop $members {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
      set sum_t [expr {$sum_t + [dict get $arrivals [$flop getName]]}]
    }
    set n [llength $members]
    set members [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $members]
    lappend items [list [expr {$sum_x / $n}] [expr {$sum_y / $n}] [expr {$sum_t / $n}] $members]
  }

  # Greedy walk from the scan input
  set start [port_buffer [find_bterm "scan_in\[$index\]"]]
  lassign [$start getLocation] cx cy
  set ct 1e9
  set order {}
  while {[llength $items]} {
    set best -1
    set best_cost 1e18
    set i 0
    foreach item $items {
      lassign $item x y t
      set cost [expr {abs($x - $cx) + abs($y - $cy)}]
      set late [expr {$t - $ct - $::leaf_slack}]
      if {$late > 0} {
        set cost [expr {$cost + $late * $::leaf_late_cost * 1000}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $i
      }
      incr i
    }
    lassign [lindex $items $best] cx cy ct members
    lappend order {*}$members
    set items [lreplace $items $best $best]
  }

  # A chain ends away from synchronizer first stages
  set last [llength $order]
  while {$last > 1 && [regexp -nocase {sync} [[lindex $order [expr {$last - 1}]] getName]]} {
    incr last -1
  }
  set order [concat [lrange $order 0 [expr {$last - 2}]] [lrange $order $last end] [lindex $order [expr {$last - 1}]]]

  # Stitch, then drop the buffers that now drive nothing
  set net [[$start findITerm Y] getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set sink [[port_buffer [find_bterm "scan_out\[$index\]"]] findITerm A]
  $sink disconnect
  $sink connect $net
  set removed 0
  foreach buffer [lreverse $buffers] {
    set out [[$buffer findITerm Y] getNet]
    if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      incr removed
    }
  }
  puts "scan chain $index: [llength $order] flops on [dict size $leaves] leaves, $removed buffers removed"
}

source flow/port_buffers.tcl

proc restitch_scan_by_leaf {} {
  set arrivals [dict create]
  foreach pin [get_pins */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrivals [[$iterm getInst] getName] [expr {[get_property $pin arrival_max_rise] + 0.0}]
  }
  foreach index {10 11} {
    restitch_chain $index $arrivals
  }
}
