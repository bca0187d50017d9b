set ::clock_tree_built 1
source flow/common.tcl
read_db $::env(BUILD)/5_cts.odb
source flow/floorplan_util.tcl
source flow/place_util.tcl
source flow/route_util.tcl

set reports $::env(BUILD)/reports
file mkdir $reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
global_connect
report_floating_supplies

# Layers and repair ceiling, which the top's level file changes
# A partition keeps every signal and clock wire at M5 and below, since the top routes over it.
set max_layer M5
set clock_min_layer M2
set max_utilization 80
# Detailed routing starts only this close to timing (setup and hold WNS in ps).
set route_gate {-10.0 -5.0}
# A level may repair once more after the incremental global route that follows hold
# repair and legalization, since that route can lengthen the nets that repair had met:
# 1 repairs slew and capacitance, 2 setup and hold as well.
set repair_after_reroute 0
set level_route flow/$::env(LEVEL)/route.tcl
if {[file exists $level_route]} {
  source $level_route
}
set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.10

# Global route
global_route -congestion_report_file $reports/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing "after global route"

# Repair on global-route parasitics
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization $max_utilization
repair_timing -hold -hold_margin 12 -setup_margin 5 -max_utilization $max_utilization \
  -max_buffer_percent 40
global_connect

global_route -start_incremental
adopt_into_regions
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/6_route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
if {$repair_after_reroute} {
  puts "slew violations after the incremental global route: [sta::max_slew_violation_count]"
  repair_design -slew_margin 10 -cap_margin 10
  if {$repair_after_reroute > 1} {
    report_stage_timing "after the incremental global route"
    repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization $max_utilization
    repair_timing -hold -hold_margin 12 -setup_margin 5 -max_utilization $max_utilization \
      -max_buffer_percent 40
  }
  global_connect
  global_route -start_incremental
  adopt_into_regions
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $reports/6_route_congestion_reroute.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
  puts "slew violations after the second repair: [sta::max_slew_violation_count]"
}
lassign [report_stage_timing "after global-route repair"] setup_wns hold_wns

# Antennas; the kit has no rules, so this is a check
repair_antennas -iterations 3
global_connect
check_antennas -report_file $reports/6_grt_antennas.rpt

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_grt_hold.rpt
write_db $::env(BUILD)/6_grt.odb

# Detailed routing begins only close to timing; the global-route database stays for a look.
if {$setup_wns < [lindex $route_gate 0] || $hold_wns < [lindex $route_gate 1]} {
  error "timing too far off for detailed routing: setup WNS $setup_wns ps, hold WNS $hold_wns ps"
}

# Detailed route
detailed_route -output_drc $reports/6_route_drc.rpt -output_maze $::env(BUILD)/maze.log \
  -droute_end_iter 20 -verbose 1
check_antennas -report_file $reports/6_route_antennas.rpt
global_connect

report_utilization $reports/6_route_util.rpt
write_db $::env(BUILD)/6_route.odb
