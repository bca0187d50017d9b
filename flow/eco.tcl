set ::clock_tree_built 1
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

# Parasitics
# The sign-off run's extraction where there is one, else the router's own estimate
set spef_dir build/signoff/$::env(LEVEL)/parasitics
if {[info exists ::env(ECO_SPEF_DIR)]} {
  set spef_dir $::env(ECO_SPEF_DIR)
}
proc load_parasitics {spef_dir} {
  if {[file exists $spef_dir/slow.spef] && [file exists $spef_dir/fast.spef]} {
    read_spef -corner slow $spef_dir/slow.spef
    read_spef -corner fast $spef_dir/fast.spef
  } else {
    estimate_parasitics -global_routing
  }
}
load_parasitics $spef_dir
report_stage_timing "before the ECO"

# Unchanged cells stay where they are
set unchanged {}
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
set pin_counts [dict create]
foreach net [[ord::get_db_block] getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# Repairs
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_utilization 80
global_connect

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
foreach net [[ord::get_db_block] getNets] {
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
