read_db $::env(BUILD)/3_pdn.odb
source flow/common.tcl
source flow/floorplan_util.tcl
source flow/port_buffers.tcl
source flow/place_util.tcl

set reports $::env(BUILD)/reports
file mkdir $reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Port buffers beside their pins
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
place_port_buffers

# Level guides: regions, blockages, settings
set place_density 0.60
set max_layer M5
set max_utilization 80
set long_wires {}
set port_buffers_fixed 1
# Timing-driven placement weights critical nets but keeps none of its trial buffers,
# which would join no placement region and stall the placer.
set timing_driven {-timing_driven -keep_resize_below_overflow 0}
source flow/$::env(LEVEL)/place.tcl

# Global placement
global_placement {*}$timing_driven -density $place_density -pad_left 1 -pad_right 1
report_timing_summary "after global placement"

# Scan chains, ahead of repair so that long chain nets are buffered too
source flow/scan_stitch.tcl

# Where repair may size the port buffers up, the legalizer may move them again, a little.
if {!$port_buffers_fixed} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[cell_kind $inst] == "port_buffer"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Repair at the slow corner
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 {*}$long_wires -max_utilization $max_utilization
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $max_utilization
report_timing_summary "after repair"

# Legal placement
# A port buffer that repair sized up may overlap its neighbour, so the legalizer may
# move every port buffer a little.
foreach inst [[ord::get_db_block] getInsts] {
  if {[cell_kind $inst] == "port_buffer"} {
    $inst setPlacementStatus PLACED
  }
}
adopt_into_regions
detailed_placement
# Port and repair buffers join the supply nets here.
global_connect
if {[catch {check_placement -verbose} message]} {
  puts "check_placement failed: $message"
}
estimate_parasitics -placement
report_timing_summary "after detailed placement"

# Reports
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay max -corner slow -unique_paths_to_endpoint -group_path_count 200 \
  -format end > $reports/4_place_endpoints.rpt
report_utilization $reports/4_place_util.rpt
write_db $::env(BUILD)/4_place.odb
draw_picture $::env(BUILD)/4_place.png

# Congestion estimate, for judging the floorplan; the database is already written
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
global_route -verbose -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/4_place_congestion.rpt
