source flow/common.tcl
source flow/floorplan_util.tcl

# netlist
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(LEVEL)

# die, core and rows
source flow/$::env(LEVEL)/outline.tcl
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

puts [format "floorplan: cell area %.1f um2, macro area %.1f um2, core %.1f um2" \
  [cell_area std] [cell_area macro] [rect_area $core_area]]

# macros, pins and blockages
source flow/$::env(LEVEL)/floorplan.tcl

# taps
place_row_taps TAPCELL_ASAP7_75t_R $tap_step

# scan flops
source flow/scan_swap.tcl

write_db $::env(BUILD)/2_floorplan.odb
