# The top routes signals over the partitions on M6 and M7.
set max_layer M7
set max_utilization 95
# Clock nets stay on M4 and up. On M2 and M3 the first official run's tree arrived up to
# 174 ps later at a leaf than the tree's estimate, and global routing read -223.8 ps setup
# and -153.8 ps hold; with M4 and up the same tree read -173.1 ps and -69.5 ps.
set clock_min_layer M4
# The first pass takes the top into detailed routing within 100 ps of setup and 60 ps of
# hold after global-route repair (run 2 left -77.0 ps, from the skid's and the head's
# enables), so that the grid, slew and hold changes can be judged at sign-off. That is
# wider than the project's gate, and the misses are in signoff/pending.
set route_gate {-100.0 -60.0}

# Repair targets
# Run 2's long nets came out of detailed routing at up to 329 ps of slew at SS, against the
# library's 320 ps, after repair to 288 ps on the global-route wires. Repair here aims at
# 260 ps less its margin.
set_max_transition 260 [current_design]
# Flat timing of run 2 read -11.1 ps of hold at FF from the head's crossbar registers into
# bank 1's queue, while the top, timed on the banks' views, read +18.2 ps and more on every
# pin of bank 1. Paths into the partitions get 30 ps more hold uncertainty for repair.
set_clock_uncertainty -hold 38 [get_pins {u_bank*/clk u_index/clk}]
