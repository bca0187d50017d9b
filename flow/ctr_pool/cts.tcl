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

proc before_tree {} {
  set ::partition_pins {}
  foreach iterm [partition_clock_pins] {
    lappend ::partition_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
  puts "partitions off the clock net: [llength $::partition_pins] pins"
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
}
