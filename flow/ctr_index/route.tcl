# Clock nets stay on M4 and M5, nearer the tree's estimate than M2 and M3.
set clock_min_layer M4
# The first full pass takes the index through detailed routing at up to 60 ps of setup and
# 40 ps of hold short after global-route repair, and the ECO stage repairs on the extracted
# wires. Detailed routing has come out 20 to 45 ps better in setup than global routing.
set route_gate {-60.0 -40.0}

# Data slew limit for this stage's repair
# The stage repairs slew with 10% of margin on the global-route wires, and run 8 left 16
# pins over the 320-ps limit at SS after detailed routing. Nets that kept their layers read
# up to 1.35 times their global-route slew once extracted (lane_len[2]: 263.6 ps, then
# 344.9 ps), so this stage lowers the limit to 272 ps, which repair meets at 245 ps. The
# SDC keeps 320 ps for every other stage and for sign-off.
set_max_transition 272 [current_design]

# Run 11's one slew miss (401.7 ps at sign-off) arose in the incremental global route after
# hold repair: the pin read 121 ps after repair and 380 ps after that route. This level
# repairs slew once more on the rerouted wires.
set repair_after_reroute 1
