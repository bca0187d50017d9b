# The index's clock wires detour round the profile tables, and after global routing its
# tree was 360 ps skewed where the estimate at M5's resistance had 250. Estimating them at
# M3's gives the builder the longer delays (GR hold -220 to -96 ps in a trial).
set clock_wire_layer M3

# Leaf repair after the tree
# The first routed run left two registers on a level-2 net of 210 um (135 ps of clock slew
# at TT) and two gated leaves whose buffer stood at the clock gate, 62 um away.
source flow/clock_leaves.tcl
set leaf_reach 40.0
set leaf_slew_limit 60.0
set leaf_move_driver 1

proc after_tree {} {
  repair_clock_leaves clk
}
