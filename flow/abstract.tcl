# Abstract views of a partition from its latest database, one corner a session
read_db $::env(ABSTRACT_DB)

# Functional constraints without port drivers, which write_timing_model would add to every arc.
# Databases from the clock tree on (5_ and later) are timed with propagated clocks.
set ::timing_model 1
set ::clock_tree_built [regexp {^[5-9]_} [file tail $::env(ABSTRACT_DB)]]
source flow/common.tcl

# A routed database is timed on its own extracted parasitics, the SPEF of the same name that
# its stage wrote, and the view stops without it. Only a database without wires (a placed
# view for a trial floorplan of the top) is timed on placement estimates.
set spef [file rootname $::env(ABSTRACT_DB)].spef
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {![file exists $spef]} {
    error "$::env(ABSTRACT_DB) is routed, and its extracted parasitics $spef are missing"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set view $::env(BUILD)/$::env(LEVEL)
if {$::env(VIEW) eq "lef"} {
  # The index cuts its supply pins at the drop points in its final stage, so a placed
  # view takes the same cut, which the top's grid stage checks.
  if {$::env(LEVEL) eq "ctr_index" && [file tail $::env(ABSTRACT_DB)] ne "6_final.odb"} {
    source flow/partition_grid.tcl
    set_supply_pins_at_drop_points
  }
  write_abstract_lef -bloat_occupied_layers $view.lef

  # M5 obstruction as a ring
  # The top's global router counts a block's M5 obstruction against the M6 above it too:
  # with the full rectangle, M6 over the partitions kept under half of its tracks, and the
  # top's horizontal nets went round the banks. The view keeps a ring along the edges, where
  # the pins are, and the top blocks the rest of the partition's M5 with routing obstructions
  # of its own.
  set ring 0.5
  set file [open $view.lef]
  set lef [read $file]
  close $file
  set pattern {(\n    LAYER M5 ;\n)     RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n}
  if {[regexp -all $pattern $lef] != 1} {
    error "expected one M5 obstruction rectangle in $view.lef"
  }
  regexp $pattern $lef whole layer x1 y1 x2 y2
  set rects [list \
    [list $x1 $y1 $x2 [expr {$y1 + $ring}]] \
    [list $x1 [expr {$y2 - $ring}] $x2 $y2] \
    [list $x1 $y1 [expr {$x1 + $ring}] $y2] \
    [list [expr {$x2 - $ring}] $y1 $x2 $y2]]
  # The supply pins are only the straps' pieces at the top's drop points
  # (flow/partition_grid.tcl). The rest of each M5 strap is not obstruction here: the top's
  # global router counts a block's M5 obstruction against the M6 above it, and strips along
  # every strap left M6 over a partition crossable only at the pins, where the top's stacks
  # stand (top run 12). The top obstructs those strap pieces with M5 obstructions of its own.
  set replacement $layer
  foreach rect $rects {
    append replacement "     RECT  [join [lmap value $rect {format %.3f $value}] { }] ;\n"
  }
  set lef [string map [list $whole $replacement] $lef]
  set file [open $view.lef w]
  puts -nonewline $file $lef
  close $file
} else {
  write_timing_model -library_name $::env(LEVEL)_$::env(VIEW) ${view}_$::env(VIEW).lib
}
