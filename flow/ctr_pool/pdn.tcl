source flow/partition_grid.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channel rails, M5 straps, and the M8 and M9 mesh
#
# The drop analysis draws each partition's power at the middle of its M5 supply straps,
# 54.54 um (south banks) and 152.82 um (north banks) above the die's edge. Both lines are
# 10 M8 pitches of 9.828 um apart, and an M8 pair of 2 um straps stands astride each of
# them, so the bank current reaches a via stack after 1.2 um of M5 instead of up to 5.3.
# The bumps sit on the M9 straps at x = 10 um (VSS) and 30 um (VDD) every 40 um. The other
# M9 straps carry no bump, and only shorten the current's path along M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 9.828 -offset 3.630
foreach {offset spacing} {10 18 20 3 35 3 5 8} {
  add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing $spacing -pitch 40.000 -offset $offset
}
# The margin rows above and below the index and the banks also get a pair of their own,
# so their short M5 strap pieces reach M8 of both nets.
source flow/ctr_pool/outline.tcl
set margin_pair_offsets [list 0.050 [expr {$margin_y + $index_height + 0.540 - 0.270}]]
foreach offset $margin_pair_offsets {
  add_pdn_stripe -grid core -layer M8 -width 0.500 -spacing 0.240 -pitch 100.000 \
    -offset $offset -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# ASAP7's deck wants 45 nm between V6 cuts and the M8-M9 cuts farther apart than
# pdngen's default arrays. M6 may be at most 0.64 um wide across its direction, so the
# M5-M8 stacks keep 8 rows of cuts (0.614 um of M6) under the wider M8 straps.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.340 0.080} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, whose M5 straps are their supply pins
# A halo of 0.2 um to the north and south lets the channel's M5 straps reach the rails
# of the second row from a partition's edge. With 0.5 um those rails had no via to M5.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ctr_bank ctr_index} \
  -halo {0.5 0.2 0.5 0.2}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.340 0.080} -max_rows 8

pdngen
