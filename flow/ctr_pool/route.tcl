# The top routes signals over the partitions on M6 and M7.
set max_layer M7
set max_utilization 95
# Clock nets stay on M4 and up. On M2 and M3 the first official run's tree arrived up to
# 174 ps later at a leaf than the tree's estimate, and global routing read -223.8 ps setup
# and -153.8 ps hold; with M4 and up the same tree read -173.1 ps and -69.5 ps.
set clock_min_layer M4
# Repair margins
# Run 6 left +2.2 ps of setup and +11.6 ps of hold after global-route repair, and -49.3 ps
# and -10.5 ps on the extracted wires after detailed routing (-13.8 and -0.2 after the
# threshold-only ECO). Most of the setup loss was clock skew: into the skid's copy
# pointers the capture clock came 38 ps ahead of the launch, against 24 ps on the
# global-route wires. This stage therefore repairs against 20 ps more setup uncertainty
# and 5 ps more hold uncertainty on clk than sign-off, and its gate allows for them, so
# that detailed routing still starts within 10 ps of setup and 5 ps of hold.
set_clock_uncertainty -setup 50 [get_clocks clk]
set_clock_uncertainty -hold 13 [get_clocks clk]
set route_gate {-30.0 -10.0}

# Slew target
# Run 2's long nets came out of detailed routing at up to 329 ps of slew at SS after repair
# to 288 ps on the global-route wires, and run 6's skid slot gate enables at 346 ps after
# repair to 260 ps. Repair here aims at 220 ps less its margin.
set_max_transition 220 [current_design]
# Flat timing of run 2 read -11.1 ps of hold at FF from the head's crossbar registers into
# bank 1's queue, while the top, timed on the banks' views, read +18.2 ps and more on every
# pin of bank 1. Paths into the partitions get 30 ps more hold uncertainty for repair.
set_clock_uncertainty -hold 38 [get_pins {u_bank*/clk u_index/clk}]
# Repair after the reroute
# Run 9's repair on the global-route wires ended at +12.0 ps of hold, and the incremental
# route that placed and wired its 2,119 hold buffers left -41.4 ps of setup and -27.7 ps
# of hold. This level repairs setup and hold once more on the rerouted wires.
set repair_after_reroute 2

# Edge guards beside the banks, revision B
# Revision B's top ended detailed routing (runs 1 and 2, whose route stages are the same) with
# M2 spacing markers of 13 nm at u_bank1's west edge: each was the M2 enclosure of a VIA23 on
# the last M3 track before the edge, 13 nm from the bank's M2 obstruction. The ECO stage then
# guarded the banks' edges and rerouted, which ended with no marker but took an hour (run 2).
# In revision B the guards stand before routing: an M3 routing obstruction one M3 pitch wide
# along the west and east edges of each bank, so that no wire or via takes those tracks.
# Revision A's top routed without markers and gets none.
if {$::env(REV) eq "b"} {
  set m3 [[ord::get_db_tech] findLayer M3]
  set m3_pitch [$m3 getPitch]
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    foreach {x1 x2} [list [expr {[$box xMin] - $m3_pitch}] [$box xMin] \
                         [$box xMax] [expr {[$box xMax] + $m3_pitch}]] {
      odb::dbObstruction_create [ord::get_db_block] $m3 $x1 [$box yMin] $x2 [$box yMax]
      puts [format "edge guard on M3 beside %s: x %.3f to %.3f um" $name \
        [expr {$x1 / 1000.0}] [expr {$x2 / 1000.0}]]
    }
  }
}
