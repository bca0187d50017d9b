# Netlist, top abstract and parasitics of a final database
read_db $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)

# Netlist and abstract
# Both are written ahead of the extraction, which drops the router's patches.
write_verilog $out.v
if {$::env(LEVEL) eq "ctr_pool"} {
  write_abstract_lef -bloat_occupied_layers $out.lef
}

# One set of rules
# The SPEF stands for every corner only while the kit's rules hold a single model, so any
# other count stops the hand-off.
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set file [open $rules]
set text [read $file]
close $file
if {![regexp -line {^DensityRate\s+(\d+)} $text -> models]} {
  error "no DensityRate line in $rules"
}
if {$models != 1} {
  error "$rules holds $models extraction models; the hand-off writes one SPEF for all corners"
}

# Parasitics, as in the ECO stage
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $out.spef
