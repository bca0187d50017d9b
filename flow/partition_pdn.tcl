# Partition grid: rails, M5 straps and the memories' rails
# pdngen makes the whole M5 straps the supply pins. Each level later keeps only their pieces at
# the top's drop points (set_supply_pins_at_drop_points in flow/partition_grid.tcl): the bank
# right after this grid, the index at its final stage (see flow/finish.tcl).
source flow/partition_grid.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Memories, whose M4 rails meet the straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_master \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

