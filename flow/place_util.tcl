# Placement reports and the layout picture

proc report_timing_summary {label} {
  estimate_parasitics -placement
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "timing %s: slow corner WNS %.1f ps, TNS %.1f ps" $label \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
}

# Cells with taps, port and repair buffers, and macros, over the core; no fill or decap
proc report_utilization {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set totals [dict create std 0 tap 0 macro 0]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] == "BLOCK"} {
      dict incr totals macro [expr {round($area * 1000)}]
    } elseif {[regexp {^TAPCELL} $name]} {
      dict incr totals tap [expr {round($area * 1000)}]
    } else {
      dict incr totals std [expr {round($area * 1000)}]
      incr count
    }
  }
  set std [expr {[dict get $totals std] / 1000.0}]
  set tap [expr {[dict get $totals tap] / 1000.0}]
  set macro [expr {[dict get $totals macro] / 1000.0}]
  set text [format "utilization: %.1f%% (cells %.1f um2 in %d instances, taps %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100.0 * ($std + $tap + $macro) / $core_area}] $std $count $tap $macro $core_area]
  puts $text
  set out [open $file w]
  puts $out $text
  close $out
}

# Shapes for the picture, one per line: kind x1 y1 x2 y2 in microns
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] == "BLOCK"} {
    return macro
  }
  if {[regexp {^(input|output)([0-9]+|_scan[0-9]+)$} [$inst getName]]} {
    return port_buffer
  }
  switch -regexp -- $name {
    {^TAPCELL} { return tap }
    {^ICG} { return clock_gate }
    {^(SDF|DFF|DHL|DLL)} { return flop }
    {^(BUF|INV|HB)} { return buffer }
  }
  return logic
}

proc dump_picture_shapes {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  set die [$block getDieArea]
  puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    puts $out "[cell_kind $inst] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "blockage [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      puts $out "region [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] != "SIGNAL"} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "pin [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
      }
    }
  }
  close $out
}

proc draw_picture {png} {
  set shapes [file rootname $png].shapes
  dump_picture_shapes $shapes
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  if {[catch {exec $python flow/picture.py $shapes $png} message]} {
    puts "draw_picture: $message"
  }
}
