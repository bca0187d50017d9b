Index partition: clock tree and routing
=======================================

Runs: ``make ctr_index-a-finish`` at the commits named below, on 8 threads.
Detailed routing starts only when setup is within 10 ps and hold within 5 ps
after global-route repair, so the first three runs stopped there and left
their global-route database and reports.

.. list-table::
   :header-rows: 1

   * - Run
     - After global-route repair
     - Cause found
     - Fix
   * - 1 (``1483e1b``)
     - no overflow; setup -90.0 ps, hold -32.0 ps
     - Lane outputs 95 um from their pins (``lane_len[37]``: 145 ps of wire
       and a 435-ps slew after the port buffer)
     - A placement guide that kept the lane registers within 12 um of the
       east edge
   * - 2 (``6e7f154``)
     - setup -48.7 ps
     - The lane valid logic of the pipelines whose tables stand west now had
       to cross to the guide
     - Guide widened to 20 um
   * - 3 (``dfb2397``)
     - setup -141.1 ps, hold -213.9 ps
     - The port buffers themselves were far from their pins. Their placement
       judged rows by the distance in y alone, and the rows beside the
       tables end west of them, so a lane output's buffer stood at x 25.6
       with its pin at x 120.8. The guide had also pulled a clock buffer of
       the west input registers 100 um east, since the legalizer keeps
       other cells out of a guide (hold -214 ps at ``u_pipe3.in_len``).
     - Port buffers placed by distance in x and y; guide removed
       (``1cdbca3``)

   * - 4 (``1cdbca3``)
     - setup -225.5 ps, hold -172.5 ps (-274.5 and -219.8 before repair)
     - The tree's skew grew from 253 ps at the tree stage to 362 ps on the
       global-route wires: its wires detour round the tables on M2 and M3,
       where the builder's estimate was M5. Input ports also met clock gates
       whose clock arrives 430 ps before the mean register arrival that the
       port budgets count from.
     - Tree estimate at M3 and clock wires on M4 and M5 (``361427d``);
       ``-balance_levels`` changed nothing in a trial
   * - 5 (``361427d``)
     - setup -53.9 ps, hold -32.5 ps
     - ``pipe0_valid`` and ``pipe1_valid`` into the input registers' clock
       gate (-52 and -54 ps): the gate's enable came straight from the pins
     - Input registers on the free clock, RTL (``e10dcce``)
   * - 6 (``e10dcce``)
     - setup +7.3 ps, hold +11.6 ps
     - Detailed routing did not converge in the time: 19,284 violations after
       its first pass, 843 after 15 iterations (about 8 minutes each), spread
       over M2 to M5 as shorts and end-of-line keep-outs
     - 48% target density and routability-driven placement (``be9d98d``)
   * - 7 (``be9d98d``)
     - setup -30.1 ps, hold -27.9 ps
     - Detailed routing converged faster but not to zero in the time: 345
       violations, 340 of them at the north-east table's south-east corner
       (see below)
     - 3.24-um keep-out on the tables' pin edges instead of 1.08 um
       (``de3b696``)
   * - 8 (``de3b696``)
     - setup +14.9 ps, hold +0.4 ps
     - 288 violations after 21 iterations, 275 of them still at that corner,
       on the tables' read-data nets (see below)
     - Open

After its tree, run 6 held 3,265.0 um² of cells and 89.1 um² of taps, 42.8%
of the core, with setup +22.8 ps and hold +13.6 ps.

Run 1 also showed that the global routing overflow of 116 to 178 left at
placement is gone once the route stage's layer adjustment of 0.10 applies
(placement estimates with 0.25): the route stage's global route ended with
no overflow on any layer, M2 to M4 at 39 to 41% and M5 at 18%.

Detailed routing, runs 6 to 8
------------------------------

Run 6's detailed route was run again in a scratch session from its global-route
database for two iterations, with a violation report after each. 70% of the
8,273 violations left after the second iteration lay in x 70 to 100 um, y 60 to
120 um, east of the middle between the tables. The cells there (x 70 to 95,
y 70 to 115) filled 704 of 1,125 um² (63%) after global-route repair: the
staging registers of all eight stages, 582 HB4xp67 hold buffers, 523 BUFx12f
and BUFx16f and 301 BUFx2. The late iterations ran nearly on one thread
(about 24 minutes of CPU time in 20 minutes), the mark of a few hard regions.

Run 7 places the index at a target density of 48% instead of 60%, with
routability-driven global placement (``flow/ctr_index/place.tcl``). After its
tree the same area held 623 um² (55%). Setup was +3.7 ps and hold -6.8 ps
after the tree's repair. On the global-route wires setup was -119.5 ps and hold
-30.0 ps; repair reached +15.0 ps setup, and hold repair stopped at -2.1 ps
(``RSZ-0064``, 8 buffers). After legalization and incremental global routing
the stage read -30.1 ps and -27.9 ps, inside this pass's gate. Global routing
had no overflow.

Violations after each detailed-route iteration (run 6 was stopped during its
16th; runs 7 and 8 ran all 21):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
   * - Run 6
     - 19,284
     - 8,736
     - 8,273
     - 3,543
     - 2,971
     - 2,330
     - 2,175
     - 2,054
     - 1,916
     - 1,631
     - 1,213
     - 1,010
     - 990
     - 905
     - 843
     - 830
     -
     -
     -
     -
     -
   * - Run 7
     - 16,018
     - 6,059
     - 5,755
     - 2,147
     - 1,400
     - 1,074
     - 890
     - 684
     - 638
     - 571
     - 477
     - 434
     - 418
     - 373
     - 349
     - 296
     - 296
     - 1,873
     - 431
     - 374
     - 345
   * - Run 8
     - 14,712
     - 5,234
     - 4,615
     - 1,144
     - 614
     - 459
     - 426
     - 420
     - 376
     - 352
     - 299
     - 266
     - 246
     - 246
     - 241
     - 234
     - 222
     - 1,198
     - 334
     - 317
     - 288

Run 7's detailed route ended after its 21st iteration (0 to 20) with 345
violations, 2 hours 28 minutes after the stage began on 8 threads (about 4 to 10
minutes an iteration after the third): 146 end-of-line keep-outs, 99 shorts, 29
metal spacings, 28 cut spacings, on M4 (137), M3 (81), M2 (71), M5 (22) and the
vias. 340 of them lie in x 90 to 100 um, y 110 to 130 um, at the south-east
corner of the north tables, where their pin edge's hold buffers meet the
staging cells. The routed database (``6_route.odb``) exists. The ECO stage was started on
it at the end: on the extracted wires setup read -9.8 ps and hold -7.2 ps at
their corners, against -30.1 ps and -27.9 ps on the global-route wires. Its
repairs gave +10.5 ps setup and -44.7 ps hold on its own estimate, and its
detailed route began at 10,388 violations; it was stopped in its second
iteration, so the ECO stage has not finished on this database.
The layout was taken to fill and GDS without the ECO stage
(``make ctr_index-a-finish ECO_RUNS="ctr_bank ctr_index-b"``), only for the
picture.

``ctr_index-a_route7.png`` is that layout (run 7, routed, no ECO stage): logic
purple, flops blue, buffers green, clock gates red, the four tables grey. The
green wedges are the hold buffers on the tables' pin edges; the violations
stand where the north wedge's lower end meets the staging cells' buffers.

Threshold-only ECO
------------------

The ECO stage's repairs did not use the extracted wires. The resizer keeps its
own parasitics and a read SPEF does not set them, so its repairs ran on
wire-load models (``EST-0027``): hold read -60.7 ps where the extracted wires
gave -7.2 ps. ``flow/eco_vt.tcl`` replaces the stage for the index. It moves cells
on failing paths one threshold flavour faster for setup at SS or slower for
hold at FF, and keeps a swap only where the other check gets no worse. The
flavours share their footprints and pin shapes, so no cell moves and no wire
changes, and each swap is judged on the same extracted wires. The bank keeps the
ECO stage that it was signed off with.

.. list-table::
   :header-rows: 1

   * - Database
     - Before (setup, hold)
     - Swaps (faster, slower)
     - After (setup, hold)
   * - Run 7
     - -9.8 ps, -7.2 ps
     - 89, 14
     - +5.2 ps, -5.9 ps
   * - Run 8
     - +2.3 ps, -3.6 ps
     - 6, 6
     - +12.1 ps, +3.5 ps

Run 7's last hold miss (``tbl_valid`` into ``u_staging.tbl_ready``) is set by
its capture clock, whose leaf buffer drives 90.9 ps of wire at FF, and no
flavour swap reaches it.

Run 8 and the first sign-off runs
---------------------------------

Run 8 (``de3b696``) triples the tables' pin-side keep-out from 1.08 to 3.24 um.
After its tree it read +2.6 ps setup and -10.4 ps hold, on the global-route
wires -67.2 ps and -23.7 ps, and after global-route repair +14.9 ps and +0.4 ps
(run 7: -30.1 ps and -27.9 ps). Its detailed route took 2 hours 31 minutes and
ended at 288 violations (112 end-of-line keep-outs, 79 shorts, M4 94, M2 84,
M3 68). 275 of them still lie at the north-east table's south-east corner (x 90
to 100 um, y 110 to 125 um), and most of them involve the tables' read-data
nets. The keep-out gave the router more room but did not clear that
corner.

``signoff run signoff/ctr_index.toml`` ran on run 7 after the threshold-only
ECO and then on run 8, the layout that ``make`` now builds. Run 8's figures are
in ``signoff.csv``. The items still open:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 8 at sign-off
   * - Timing
     - met in both modes: setup +12.1 ps, hold +3.5 ps (run 7: +7.2 ps, -3.1 ps)
   * - Routing, DRC, LVS
     - the router's 288 violations; 34 DRC hits in the 50 of 247 windows that
       the deck ran on; 24 shorts. All but one DRC hit lie at the corner above
   * - Clocks
     - slew 135.2 ps at TT on 11 register clock pins (limit 60 ps); port
       registers' skew 52.1 ps at SS (limit 50 ps, 8 of 703 over)
   * - Electrical
     - data slew up to 363.2 ps at SS on 16 pins (limit 320 ps)

The first run on run 8 also failed one gate-level run, ``test=both_resets``
from an all-ones start. That was a race in the bench's reset runs, which now
load their profiles with traffic idle (``bench_first_pass.rst``). The run
after that change ended SIGNOFF OPEN with only the items above open. The other
checks passed, among them equivalence, the power and IR-drop runs,
the floorplan checks and, with the top bench's twelve runs, the mutants (30 of
30 and 18 of 20 in control logic). The project's own floorplan check and scan
shift (two chains, 2,049 flops) pass on run 8's final netlist.
``ctr_index-a_final.png`` showed run 8's final layout until run 9 replaced it.

Causes of the open items
------------------------

Read on run 8's final database, its wires and the sign-off run's parasitics.
The session's own timing reproduced the sign-off figures (135.2 ps on 11 pins,
the same 16 data pins). The fixes below were tried only as timing what-ifs on
unchanged wires; nothing was placed or routed again.

- Router violations. 278 of the 288 lie within x 90 to 100 um and y 110 to
  125 um, around the south-east corner of ``u_pipe1``'s table at
  (93.716, 120.96). Its 256 read-data pins sit on M4 on the east edge at every
  track, the lowest 0.06 um above the table's bottom edge. The 3.24-um row cut
  runs beside the pin edge only, so rows below the table reach the corner.
  Placement put pipe1's read-data logic right under it: 175 of its 493
  read-data sinks lie within 10 um of the corner (the other tables: 28 to 86).
  In a 12 x 8 um box under the corner there are 217 read-data nets, 1,134 um
  of M5 and 84.5 vias per um², against 105 to 161 nets, about 500 um and
  46 to 57 vias per um² under the other three. A keep-out box of 3.24 um at
  each table's read-data corner (x 90.48 to 96.96, y 117.72 to 120.96 for
  this one) would push out 72 cells, 47 of them inverters of read-data bits.
- Clock slew. Two registers, ``u_pipe2.lane_valid[2]`` (135.2 ps) and
  ``u_staging.table_access[2]`` (80.5 ps), hang straight on
  ``clknet_2_1_0_clk_regs``, a level-2 net of 210.7 um whose 13 loads spread
  over x 0.7 to 113.8 um. Even a BUFx16f driver leaves 122.0 ps there; they
  belong on nearby leaves (``clknet_leaf_46`` and ``clknet_leaf_42``). The rest
  are ``slot_len`` registers on two gated leaves of ``u_pipe0`` whose buffer
  sits at the clock gate on the table's north edge, 62.4 um away (60.0 to
  63.3 ps); a leaf buffer at their centre would serve.
- Data slew. The 16 pins lie on 7 nets of 93 to 180 um, each crossing or
  passing round a table, driven by BUFx2, INVx1 and NAND2x1 cells. One size up
  for each driver, in its own threshold flavour, reads 300.1 ps at worst on the
  same wires.
- Port-register skew. The 8 registers over 50 ps are ``u_pipe0.lane_valid``
  and ``lane_drop`` on ``clkbuf_leaf_38_clk_regs``, whose input slew is 94 ps
  from a 52 fF level-2 net. Its SLVT flavour would clock them 13.3 ps earlier
  (38.8 ps of skew); the output hold that this moves was not checked.

Why the tree builder left registers on a level-2 net was not found.

Revision B, run 1
-----------------

The first run of ``ctr_index-b`` (8.640 um narrower, ``c22c6a7``) placed at
44.9% with +8.1 ps setup, and its tree ended at +20.5 ps setup and +5.8 ps hold
with 46.0% utilization. On the global-route wires it read -172.9 ps setup and
-10.5 ps hold. Design repair then buffered 284 nets for slew (599 buffers), and
setup repair ran for over an hour on one thread. It ended at -85.5 ps setup and
-52.5 ps hold, outside the route gate of -60 and -40 ps, so revision B's index
has no routed database yet. Its paths were not read.

Run 9: corner keep-outs and leaf repair
---------------------------------------

Run 9 (``5cb4f23``) takes the fixes that the causes above call for, as flow
steps rather than by name:

- Each table gets a 3.24-um blockage past its read-data corner, found from
  the ``rd_out`` pins and built row by row around the taps. The boxes held
  242 cells in run 8 and none in run 9.
- After the tree, leaf repair (``flow/clock_leaves.tcl``) moved 4 registers
  off nets that also drive clock buffers and gave the two far gated leaves
  of ``u_pipe0`` a buffer amid their registers. On global-route wires at TT
  (a timing session of our own) the worst register clock slew went from
  163.8 ps on run 8's tree to 45.4 ps.
- The route stage repairs data slew to 272 ps in place of the library's
  320 ps: run 8's long nets read up to 1.35 times their global-route slew once
  extracted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 8
     - Run 9
   * - After the tree and repair (setup / hold, ps)
     - +2.6 / -10.4
     - +19.0 / -5.6
   * - After global-route repair (ps)
     - +14.9 / +0.4
     - +2.3 / +11.5
   * - Detailed-route violations after the last iteration
     - 288
     - 162 (20 iterations, 1 h 46 min)
   * - After the threshold-only ECO (ps)
     - +12.1 / +3.5
     - +7.2 / +10.3 (12 swaps)
   * - Utilization
     - 43.2%
     - 43.2%

``signoff run signoff/ctr_index.toml`` on run 9 passed 21 checks. Against
run 8 it changed these:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 8
     - Run 9
   * - Slack
     - setup +12.1 ps, hold +3.5 ps
     - setup +7.2 ps, hold +6.7 ps
   * - Clock slew at TT
     - 135.2 ps (open)
     - 43.8 ps (passes)
   * - Port-register skew at SS
     - 52.1 ps on 8 of 703 (open)
     - 57.7 ps on 10 of 703 (open), worst ``u_pipe0.lane_drop[2]``
   * - Data slew
     - 363.2 ps at SS (open)
     - passes
   * - Router check
     - 288 violations
     - 160
   * - DRC, in 50 of 247 windows
     - 34 hits
     - 18 (14 M4.S.2, 2 M5.S.2, 2 V4)
   * - LVS
     - 24 shorts
     - 12

Every remaining routing, DRC and LVS item still lies at the south-east corner
of ``u_pipe1``'s table (x 90 to 100 um, y 110 to 130 um), on read-data nets
and their neighbours. The keep-out emptied the rows there, but the wires still
pass the corner: in a 12 x 8 um box under it, M4 was 74% used on both runs'
tree-stage global routes. The port skew rose with the tree's new buffers. The
sign-off command counted the electrical row of ``signoff/pending`` as one
where nothing fails, so the row is removed.

``ctr_index-a_final.png`` is run 9's final layout before fill, with the
read-data keep-outs in red at the tables' corners. The top's run 5 was built
on run 8's views, and its run 6 on run 9's (``runs/top_clock_tree.rst``).

Run 10: pipeline 1's table turned
---------------------------------

Run 9's faults all stood at the south-east corner of ``u_pipe1``'s table, where its
read-data pins meet the middle channel. A count of the routed wires in a 14 x 24 um box
there (x 88 to 102 um, y 108 to 132 um) found 250 read-data nets of the table, 672
nets of the logic around it and 257 nets that repair had added. The corner carried
5,325 M4 and 999 M5 segments, against 1,613 to 2,211 and 206 to 346 at the other
three tables' read-data corners. 82 of the added nets were pipeline 0's write data:
repair had buffered each bit's west loads from east of ``u_pipe1``'s table, and the
branch ran down past the corner and west along the middle channel.

Run 10 turned the table (R180), so that its read data left at its north-east corner.
The placement estimate's overflow fell from 285 to 162, but detailed routing fell
behind run 9 from the fourth iteration on (519 violations after ten iterations,
against 241), and global-route repair left -22.9 ps of setup on the staging
register's fetch (``u_staging.pipe[0]`` into ``g_stage[2].word_value[22]``) and on the
table's read into ``u_pipe1.slot_field``. The run was stopped in its eleventh
iteration, and the table keeps its old orientation.

Run 11: write-data buffers at the west tables
---------------------------------------------

Run 11 (``3c3cc9d``) keeps run 9's orientations and attacks the through-traffic
instead. Before global placement, each of the 512 write-data pins of the two west
tables gets a buffer of its own (``u_pipe0_write_buffer_*``, ``u_pipe2_write_buffer_*``),
so each bit's west branch starts at its table, and repair can no longer hang it on a
buffer beside ``u_pipe1``'s pins. The leaf repair also moves a far leaf's tree
buffer into its registers (``leaf_move_driver``) rather than add a stage, for the
port skew.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 9
     - Run 11
   * - Placement estimate, overflow
     - 285
     - 46
   * - After the tree and repair (setup / hold, ps)
     - +19.0 / -5.6
     - -1.4 / +9.1
   * - After global-route repair (ps)
     - +2.3 / +11.5
     - +15.0 / +6.6
   * - Detailed-route violations
     - 162 after 20 iterations (1 h 46 min)
     - 0 after 19 iterations (58 min)
   * - Extracted wires, after the threshold-only ECO (ps)
     - +7.2 / +6.7 (12 swaps)
     - +17.5 / +6.1 (no swap needed)
   * - Utilization
     - 43.2%
     - 43.4%

``signoff run signoff/ctr_index.toml`` on run 11:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 9
     - Run 11
   * - Router check, DRC in 50 of 247 windows, LVS
     - 160 violations, 18 hits, 12 shorts
     - pass
   * - Slack
     - setup +7.2 ps, hold +6.7 ps
     - setup +12.0 ps, hold +6.1 ps
   * - Clock slew at TT
     - 43.8 ps
     - 28.4 ps
   * - Port-register skew at SS
     - 57.7 ps on 10 of 703
     - 64.2 ps on 16 of 703 (54.8 ps at TT), worst ``u_pipe0.lane_drop[3]``
   * - Data slew at SS
     - pass
     - 401.7 ps on one pin, ``u_pipe0_write_buffer_52/A``

The run ended SIGNOFF OPEN with 24 checks passed, and clocks and electrical
open. The corner is clear. The port skew got worse: pipeline 0's
lane registers stand at the east edge, far from their clock gate, and moving one
far leaf's buffer (16 registers of ``u_pipe0.slot_clk``, up to 61 um away) did not
bring them in. The next step is to place the lane gates near their registers before
the tree. The slew miss is one net. The staging register's repair buffer
``wire4994`` (81, 106 um) drives a buffer beside ``u_pipe1``'s table (99, 144 um) and
pipeline 0's write buffer (23, 146 um), and the route stage's repair to 272 ps left
it whole. A replay of that stage's steps on run 11's tree database, in a session
of our own, read the pin after each step: 124 ps after global routing, 121 ps
after slew, setup and hold repair, and 380 ps after the incremental global route
that follows hold repair and legalization. The miss arose in that step, and the
stage runs no repair after it. The next step is a slew repair after the incremental route, in the shared route
stage.

The project's floorplan check (utilization 43.4%) and scan shift (two chains,
2,049 flops) pass on run 11.

``ctr_index-a_final.png`` is now run 11's final layout before fill. The top's run 8
is built on run 11's views (``runs/top_clock_tree.rst``).

Run 12: input budget, reroute repair and port skew
--------------------------------------------------

Run 12 (``ee1c8e7``) takes three changes, one for each of run 11's open items
and one for the top's run 8:

- The index's constraints count 730 ps for the pipelines' inputs, in place of
  the top's 650 ps. On run 11's final database, ``pipe0_valid`` reached
  ``u_pipe0.taken`` through a hold buffer of 102 ps at SS, and ``pipe1_meta[44]``
  through two, while the same paths had 55 to 60 ps of hold slack at FF. The
  earlier stages had padded them against a later tree, and nothing asked them for
  setup beyond the index's own 650 ps. The tighter budget holds every stage to the
  room that the top needs for its port buffer and wire.
- The route stage repairs slew once more after the incremental global route
  that follows hold repair (``repair_after_reroute``, index only). After that
  route 5 pins were over the stage's 272-ps target; after the second repair and
  its own incremental route, 4.
- The threshold-only ECO first narrows the port registers' clock spread. It
  takes the register furthest from the mean arrival and moves one cell on its
  clock path, leaf first, one flavour faster if it is late (slower if early),
  while the spread narrows and setup and hold stand. Tried on run 11's routed
  database, five buffers took the spread from 66.3 to 39.0 ps at SS, with setup
  at +7.5 ps and hold at +8.8 ps. The cause there was a level-2 net of 55 fF
  whose 97-ps slew slowed two leaf buffers (``clkbuf_leaf_37`` and ``_38``),
  which clock pipelines 0 and 1's ``lane_valid`` and ``lane_drop``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 11
     - Run 12
   * - After detailed placement, slow corner (ps)
     - +4.2
     - +2.7
   * - After the tree and repair (setup / hold, ps)
     - -1.4 / +9.1
     - +15.2 / -16.8
   * - After global-route repair (ps)
     - +15.0 / +6.6
     - +6.8 / -4.4
   * - Detailed-route violations
     - 0 after 19 iterations (58 min)
     - 0 after 11 iterations (52 min)
   * - Extracted wires, before the threshold-only ECO (ps)
     - +17.5 / +6.1
     - +7.0 / -1.6
   * - Port-register spread at SS, the ECO's own count
     - 66.3 ps (replay)
     - 47.0 ps, then 38.4 ps (one buffer, ``clkbuf_2_3__f_clk_regs``)
   * - After the ECO (ps)
     - +17.5 / +6.1
     - +7.0 / +1.3
   * - Utilization
     - 43.4%
     - 43.3%

``signoff run signoff/ctr_index.toml`` on run 12 ended **SIGNOFF PASS** with 26
checks passed: setup +2.8 ps, hold +4.8 ps, port-register skew 39.7 ps, clock
slew 38.7 ps, IR drop 0.291%, utilization 43.3%. The router check, DRC and LVS
pass, and so does data slew. The pending rows for the clocks and for data slew
are removed. The project's floorplan check (utilization 43.3%) and scan shift
(two chains, 2,049 flops) pass on run 12.

``ctr_index-a_final.png`` is now run 12's final layout before fill. The top's run 9
is built on run 12's views (``runs/top_clock_tree.rst``).

Revision B, run 2
-----------------

Run 2 of ``ctr_index-b`` is revision A's run 12 flow on the narrower outline
(``8aed4d1``; its ECO stage ran with ``7f85544``; 8 threads). It placed at
44.9%, and its tree ended at +15.0 ps setup and -19.5 ps hold. Global routing
read -167.8 ps and -23.9 ps; after repair and the slew repair on the rerouted
wires it stood at +1.3 ps setup and -31.9 ps hold on one endpoint, inside the
index's route gate of -60 and -40 ps. Detailed routing ended with 185
violations after 20 iterations (69 end-of-line keep-outs, 62 shorts, 23 metal
spacing and 15 cut spacing among them). Most lie at x 89 to 91 um, on the
tables' read-data nets (``table_rdata``), the corner that run 11 of revision A
cleared with its write-data buffers; the narrower outline brings the tables'
pins closer together. The threshold ECO moved three clock-path cells for port
skew (51.3 to 39.3 ps) and left setup at +12.2 ps; its hold report's worst path
is from the ``rst_n`` port into ``rst_logic_n`` (-10.8 ps). Utilization is 46.8%
(plan: 48%). The run has a GDS and views, but its sign-off command was not run,
and the revision B top was not built.

Revision B, run 3: tables on revision A's strap phase, buffers in the ECO
-------------------------------------------------------------------------

Cause of run 2's router violations. The index's M5 supply straps stand at the
same x in both revisions (a pair every 5.184 um, one at x 90.660 to 90.972 um).
Centred in revision B's outline, the table block moved 4.320 um west, so the
east tables' pin edge stood at x 89.396 um, 1.26 um west of that pair and its
stacks; in revision A it stands 2.13 um from the next pair. 143 of run 2's 185
markers lay between that edge and the pair (x 89 to 91 um), 111 of them at
y 121 to 122 um, at the lowest read-data pins of ``u_pipe1``'s table, where the
read data turns south into the middle channel. A count of the routed wires at
that corner found the same mix in both revisions (131 and 133 read-data nets,
15 and 20 write-data buffers' nets, 16 and 15 long-wire buffers' nets), so the
crowding came from the strap beside the pins, not from more traffic.

Run 3 (``da9b3e6``, 8 threads) moves the table block by whole strap pitches
from revision A's centred place, as many as come nearest the narrower outline's
centre: one pitch, to x 22.032 um, so both pin edges keep revision A's distances
to the straps (2.13 um east, 3.64 um west). Revision A's floorplan database
comes out byte-identical. The ECO stage of revision B's index also buffers the
pins that the threshold swaps cannot mend (``ECO_BUFFER_RUNS`` in the Makefile,
``flow/eco_vt.tcl``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 2
     - Run 3
   * - Placement, setup (ps) and estimate overflow
     - not recorded
     - +6.5, 65
   * - After the tree and repair (setup / hold, ps)
     - +15.0 / -19.5
     - +2.3 / -23.6
   * - After global-route repair (ps)
     - +1.3 / -31.9
     - +4.9 / -5.7
   * - Detailed-route violations
     - 185 after 20 iterations
     - 0 after 17 iterations (41 min)
   * - Threshold ECO, extracted wires (ps)
     - +12.2 / -10.8
     - +8.7 / -3.3 (4 cells one flavour slower)
   * - ECO buffers (ps)
     - none
     - +9.2 / +3.1, 0 router violations
   * - Utilization
     - 46.8%
     - 46.7%

The first sign-off run of run 3, before the ECO buffers, failed data slew only:
``u_pipe0_write_buffer_60/A`` 408.8 ps and ``u_pipe0_write_buffer_41/A``
327.5 ps at SS against 320 ps, with hold at +0.06 ps. Repair buffer ``wire4834``
in the middle channel (79, 109 um) drives the first of them 100 um away, at the
north-west table (16, 145 um), and the route stage's repairs on global-route
wires had left the net whole; the ECO stage's own extraction read the same
408.8 ps. Hold's worst path on the ECO's wires was ``rst_n`` into
``rst_logic_n`` (-3.3 ps), whose register hangs late on its leaf and whose
cells were already in the slowest flavour. The ECO buffers gave each slew pin
a ``BUFx6f`` half-way from its driver (41.5 and 38.2 ps after) and the reset
register an ``HB1xp67`` at its D pin (+26.5 ps after).

``signoff run signoff/ctr_index.toml -D rev=b --record`` on run 3 ended
**SIGNOFF PASS** with 27 checks passed: setup +5.3 ps (``pipe1_meta[28]``),
hold +3.1 ps at FF (a scan path in ``u_pipe1``), port-register skew 31.2 ps,
clock slew 54.2 ps at TT, worst data slew 301.8 ps, IR drop 0.248% (VDD) and
0.286% (VSS), die 20,865 um², cell area 3,418.6 um², wire 383,800 um, power
24.3 mW. The router check, DRC and LVS pass.
``ctr_index-b_final.png`` is run 3's final layout before fill.
