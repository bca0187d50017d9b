# Abstract views of a partition from its latest database, one corner a session
read_db $::env(ABSTRACT_DB)

# Functional constraints without port drivers, which write_timing_model would add to every arc.
# Databases from the clock tree on (5_ and later) are timed with propagated clocks.
set ::timing_model 1
set ::clock_tree_built [regexp {^[5-9]_} [file tail $::env(ABSTRACT_DB)]]
source flow/common.tcl

set spef [file rootname $::env(ABSTRACT_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set view $::env(BUILD)/$::env(LEVEL)
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view.lef
} else {
  write_timing_model -library_name $::env(LEVEL)_$::env(VIEW) ${view}_$::env(VIEW).lib
}
