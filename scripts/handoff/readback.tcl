# One level of a hand-off at one corner in OpenSTA, from the hand-off's files and the kit's
# cell and memory Liberty alone, set up by readback.sh
set corner $::env(RB_CORNER)
set level $::env(RB_LEVEL)
set dir $::env(RB_HANDOFF)
set view [dict get {SS slow FF fast} $corner]
set side [dict get {SS max FF min} $corner]

proc emit {args} {
  puts [join $args " "]
}

if {[catch {

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach memory {fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$memory.lib
}
# The top's partitions, as the hand-off gives their views
if {$level eq "ctr_pool"} {
  foreach partition {ctr_bank ctr_index} {
    read_liberty $dir/$partition/${partition}_$view.lib
  }
}

read_verilog $dir/$level/$level.v
link_design $level
# Fillers and taps are physical cells with no Liberty.
set unlinked 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL" && ![regexp {^(FILLER|TAPCELL)} [get_property $instance ref_name]]} {
    if {[incr unlinked] <= 5} {
      emit UNLINKED_CELL [get_full_name $instance] [get_property $instance ref_name]
    }
  }
}
emit UNLINKED $unlinked

read_spef $dir/$level/$level.spef
# RB_SDC names an edited copy for the bad case
set sdc $dir/$level/$level.func.sdc
if {[info exists ::env(RB_SDC)]} {
  set sdc $::env(RB_SDC)
}
read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation
# Sign-off times clock gate enables and asynchronous resets too.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Drivers that the SPEF does not annotate, and register clock pins that no clock reaches
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "cannot read report_parasitic_annotation: $text"
}
emit UNANNOTATED $unannotated
foreach line [lrange [split [string trim $text] \n] 0 5] {
  emit UNANNOTATED_LINE $line
}
sta::redirect_string_begin
check_setup -verbose -no_clock
set text [sta::redirect_string_end]
set unclocked 0
regexp {(\d+) unclocked register} $text -> unclocked
emit UNCLOCKED $unclocked

set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "no $side path at $corner"
}
# One path a group; the worst of them
set slack Inf
foreach path $paths {
  set slack [expr {min($slack, [get_property $path slack])}]
}
emit SLACK $side [format %.2f $slack]
report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format full_clock_expanded -digits 2

} message]} {
  emit ERROR [string map {"\n" " "} $message]
}
