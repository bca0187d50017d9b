set ::clock_tree_built 1
source flow/common.tcl
set routed 6_route.odb
if {[info exists ::env(ECO)] && $::env(ECO) == 1} {
  set routed 6_eco.odb
}
read_db $::env(BUILD)/$routed
source flow/floorplan_util.tcl
source flow/place_util.tcl
source flow/route_util.tcl

set reports $::env(BUILD)/reports
file mkdir $reports
global_connect

# Picture of the cells, ahead of the fill that would cover it
draw_picture $::env(BUILD)/6_final.png

# Fill
# Plain fillers only: they carry no metal beyond the rails, so the routing stays clean.
# Each threshold flavour needs its own, so that the implant layers continue.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
report_floating_supplies

# Checks
check_antennas -report_file $reports/6_final_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_utilization $reports/6_final_util.rpt

# The index's supply pins at the top's drop points
# The bank takes them at its grid stage (flow/ctr_bank/pdn.tcl) and the index here, after
# routing; each level keeps the variant whose detailed routing ended clean
# (runs/ir_drop.rst). With the pieces as pins from the grid stage, the index's router ended
# with 4 shorts at u_pipe1's table corner; with them set here, the bank's ended with 11
# markers and its ECO stage's router with about 10, beside sub-bank 2's memories.
if {$::env(LEVEL) eq "ctr_index"} {
  source flow/partition_grid.tcl
  set_supply_pins_at_drop_points
}

# Database, DEF and netlist
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
write_verilog $::env(BUILD)/6_final.v
# Extracted parasitics of the final database, on which the partitions' views are timed
extract_spef $::env(BUILD)/6_final.odb $::env(BUILD)/6_final.spef

# Timing on the router's wires
estimate_parasitics -global_routing
report_stage_timing "at the end, global-route parasitics"

# GDS
# KLayout reads the LEFs named in the technology file relative to the DEF's folder, so the
# flow writes its own copy of the platform's file next to the DEF.
set build [file normalize $::env(BUILD)]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  lappend lefs $platform/lef/$memory.lef
}
foreach block $blocks {
  lappend lefs [file normalize $block.lef]
}
set relative {}
foreach lef $lefs {
  lappend relative <lef-files>[exec realpath --relative-to=$build $lef]</lef-files>
}
set file [open $platform/KLayout/asap7.lyt]
set tech [read $file]
close $file
regsub {<lef-files>[^<]*</lef-files>} $tech [join $relative ""] tech
set file [open $build/klayout.lyt w]
puts -nonewline $file $tech
close $file

# The counter memories ship no layout; their cells stay empty in the GDS.
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
# The top takes its partitions' own layouts.
foreach block $blocks {
  lappend gds_files [file normalize [file dirname $block]/6_final.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$::env(LEVEL) -rd in_def=$build/6_final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build/6_final_gds.log
puts "GDS: $build/6_final.gds"
