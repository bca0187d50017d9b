# Constraints of one mode, as read on the final layout
set ::clock_tree_built 1
set ::env(CORNERS) {slow typical fast}
source flow/common.tcl

# The mode's constraints are read after the parasitics, not at read_db as in the stages,
# because the port budgets pick their reference registers on the wires they time. Read
# this way, they also keep the mode's case analysis on the scan controls, which the
# stages release.
trace remove execution read_db leave load_constraints
trace remove execution link_design leave load_constraints
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)

# Origin and units
# write_sdc names no units, and a tool with nanosecond libraries would take these times as ns.
set file [open $::env(HANDOFF_OUT)]
set text [read $file]
close $file
set file [open $::env(HANDOFF_OUT) w]
set database [join [lrange [file split $::env(HANDOFF_DB)] end-2 end] /]
puts $file "# $::env(LEVEL), from $::env(HANDOFF_SDC) on $database, by scripts/handoff/constraints.tcl"
puts $file "set_units -time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
puts -nonewline $file $text
close $file
