source flow/partition_grid.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channel rails, M5 straps, and the M8 and M9 mesh
#
# M9 straps of each net stand 40 um apart under the bumps, and M8 straps 9.6 um apart,
# so every partition's M5 straps meet an M8 strap of each net within 10 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width 0.800 -spacing 4.000 -pitch 9.600 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 18.400 -pitch 40.000 -offset 10.000
# The margin rows above and below the index and the banks lie between the mesh's M8
# straps, so their short M5 strap pieces would reach no M8: each margin gets its own pair.
source flow/ctr_pool/outline.tcl
set margin_pair_offsets [list 0.050 [expr {$margin_y + $index_height + 0.540 - 0.270}]]
foreach offset $margin_pair_offsets {
  add_pdn_stripe -grid core -layer M8 -width 0.500 -spacing 0.240 -pitch 100.000 \
    -offset $offset -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# ASAP7's deck wants 45 nm between V6 cuts and the M8-M9 cuts farther apart than
# pdngen's default arrays.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.340 0.080}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, whose M5 straps are their supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ctr_bank ctr_index} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.340 0.080}

pdngen
