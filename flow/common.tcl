# Kit views, corners, parasitics and constraints for every OpenROAD stage

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set memories {fakeregfile_128x64 fakeram7_64x256}

# Partition views, at the top
set blocks {}
if {$::env(LEVEL) eq "ctr_pool"} {
  set blocks [list build/ctr_bank/ctr_bank build/ctr_index-$::env(REV)/ctr_index]
}

# LEF, unless a database brought its own
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory $memories {
    read_lef $platform/lef/$memory.lef
  }
  foreach block $blocks {
    read_lef $block.lef
  }
}

# Liberty, slow (SS, 0.63 V, 100 C) and fast (FF)
# A timing view is written in a session of its own corner, so CORNERS can name one, typical (TT) too.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
source $platform/liberty_suppressions.tcl
foreach corner $corners {
  set process [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach memory $memories {
    read_liberty -corner $corner $lib_dir/$memory.lib
  }
  foreach block $blocks {
    read_liberty -corner $corner ${block}_$corner.lib
  }
}

# Wire parasitics and the level's constraints, once a design is loaded
proc load_constraints {args} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # The platform's clock wire is 51 ohm/um, while trees run on M5 at 19.
  set_wire_rc -clock -layer M5
  # The platform gives M8 and M9 no resistance; these are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set sdc constraints/$::env(LEVEL).func.sdc
  if {[info exists ::env(MODE_SDC)]} {
    set sdc $::env(MODE_SDC)
  }
  read_sdc $sdc

  # Stages leave the scan controls free, so that shift paths get hold repair as well.
  if {![info exists ::timing_model]} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
  }

  trace remove execution link_design leave load_constraints
  trace remove execution read_db leave load_constraints
}

# A stage that loads its design after sourcing this file gets parasitics and constraints right after loading.
if {[ord::get_db_block] ne "NULL"} {
  load_constraints
} else {
  trace add execution link_design leave load_constraints
  trace add execution read_db leave load_constraints
}
