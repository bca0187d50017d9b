Runs
====

One row per run that reached a stage. WNS and TNS are setup slack at the SS
corner in ps, hold is the worst hold slack at FF in ps, overflow is global
routing overflow, DRC is the router's count, area is standard-cell area
without memories in um². Records of the runs that decided something are in
this folder, each named after its subject.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synthesis, every level
     - ``e026c90``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - bank 1,260, index 2,497, top 3,063
     - ``first_synthesis.rst``
   * - ``ctr_index-a``, equal channels
     - ``587d194``
     - placement
     - +12.1
     - 0
     -
     - 37,168
     -
     - 2,998
     - ``index_congestion.rst``
   * - ``ctr_index-a``, wide middle channel
     - ``a14807b``
     - placement
     - -0.2
     - -0.2
     -
     - 116
     -
     - 3,020
     - ``index_congestion.rst``
   * - ``ctr_bank``, sub-bank guides
     - ``587d194``
     - placement
     - +111
     - 0
     -
     - 0
     -
     - 1,451
     - ``bank_placement.rst``
   * - ``ctr_bank``, 86.400-um outline
     - ``6d68e7d``
     - placement
     - +70
     - 0
     -
     - 0
     -
     - 1,449
     - ``bank_placement.rst``
   * - ``ctr_index-a``, rows of the new top, pins inside
     - ``6d68e7d``
     - placement
     - -0.1
     - -0.1
     -
     - 178
     -
     - 3,020
     - ``index_congestion.rst``
   * - ``ctr_pool-a``, 29-um channels
     - ``587d194``
     - placement
     - -8.6
     - -26.4
     -
     - not measured
     -
     - 3,773
     - ``top_placement.rst``
   * - ``ctr_pool-a``, 10.4-um channels
     - ``6d68e7d``
     - placement
     - -109.0
     - -3,837
     -
     - not measured
     -
     - 4,093
     - ``top_placement.rst``
   * - ``ctr_bank``, first routed run
     - ``6d68e7d``
     - sign-off
     - +30.0
     - 0
     - +6.7
     - 0
     - 0
     - 1,747
     - ``bank_backend.rst``
   * - ``ctr_bank``, clock slew trial (not adopted)
     - ``f66df58`` with two settings changed
     - detailed route
     - +19.9 (route repair)
     - 0
     - +9.7
     - 0
     - 1
     - 1,752
     - ``bank_backend.rst``
   * - ``ctr_pool-a``, skid copies (trial)
     - ``a0980b6``
     - placement
     - -59.5
     - -888
     -
     - not measured
     -
     - 4,192
     - ``top_placement.rst``
   * - ``ctr_index-a``, run 1
     - ``1483e1b``
     - global route
     - -90.0
     - -1,336
     - -32.0
     - 0
     -
     -
     - ``index_route.rst``
   * - ``ctr_index-a``, run 3 (lane guide)
     - ``dfb2397``
     - global route
     - -141.1
     - -2,298
     - -213.9
     - 0
     -
     -
     - ``index_route.rst``
   * - ``ctr_index-a``, run 4 (port buffers fixed)
     - ``1cdbca3``
     - global route
     - -225.5
     -
     - -172.5
     - 0
     -
     -
     - ``index_route.rst``
   * - ``ctr_index-a``, run 5 (M3 clock estimate)
     - ``361427d``
     - global route
     - -53.9
     -
     - -32.5
     - 0
     -
     -
     - ``index_route.rst``
   * - ``ctr_index-a``, run 6 (input registers ungated)
     - ``e10dcce``
     - detailed route
     - +7.3 (route repair)
     - 0
     - +11.6
     - 0
     - see record
     - 3,265 (tree)
     - ``index_route.rst``
   * - ``ctr_bank``, rebuilt with the ECO stage
     - ``ed7a9d2``
     - sign-off
     - +48.2
     - 0
     - +7.5
     - 0
     - 0
     - 1,748
     - ``bank_backend.rst``
   * - ``ctr_pool-a``, trial 6 (edge strips)
     - ``ed7a9d2``
     - global route (stopped)
     - -23.3 (tree)
     - -23.3
     - +14.7
     - 13,939 (estimate)
     -
     - 4,542
     - ``top_clock_tree.rst``
   * - ``ctr_index-a``, run 7 (48% density)
     - ``be9d98d``
     - detailed route
     - -30.1 (route repair)
     - -657.2
     - -27.9
     - 0
     - 345
     - 3,274 (tree)
     - ``index_route.rst``
   * - ``ctr_pool-a``, trial 7 (row channel at 55%)
     - ``8ae3f24``
     - global-route repair (not finished)
     - -447.2 (global route)
     - -116,869
     - -199.6
     - 0 (1,047 in the estimate)
     -
     - 4,476 (tree)
     - ``top_clock_tree.rst``
   * - ``ctr_index-a``, run 7, threshold-only ECO, sign-off
     - ``7994a0a``
     - sign-off
     - +7.2
     - 0
     - -3.1
     -
     - 345
     - 3,411
     - ``index_route.rst``
   * - ``ctr_pool-a``, trial 7 again, global route read
     - ``8ae3f24``
     - global route
     - -447.2
     - -116,869
     - -199.6
     - 0
     -
     - 4,476 (tree)
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, trial 8 (0.4-um M8 straps)
     - ``d27f8b7`` and one change
     - placement
     - -13.3
     - -72.8
     -
     - 850 (estimate)
     -
     -
     - ``top_clock_tree.rst``
   * - ``ctr_index-a``, run 8 (3.24-um pin-side keep-out), sign-off
     - ``de3b696``
     - sign-off
     - +12.1
     - 0
     - +3.5
     - 0
     - 288
     - 3,376
     - ``index_route.rst``
   * - ``ctr_pool-a``, scratch global routes on trial 8's placement (partitions' M5 obstruction as a ring)
     - ``d27f8b7`` and the ring
     - global route
     -
     -
     -
     - 217 before extra iterations (1,533 with the full obstruction), 0 after
     -
     -
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, run 1 (M5 ring), placement
     - ``f024ca1``
     - placement
     - -25.2
     - -228.9
     -
     - 229 (estimate)
     -
     - 4,145
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, run 1, tree
     - ``f024ca1``
     - clock tree
     - -11.4
     - -11.4
     - +15.0
     -
     -
     - 4,470
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, run 1, global route (clock on M2 and up)
     - ``f024ca1``
     - global-route repair
     - -168.2 (-223.8 before repair)
     - -9,259.9
     - -72.8 (-153.8 before repair)
     - 0
     -
     -
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, run 2 (clock on M4 and up), global route
     - ``c22c6a7``
     - global-route repair
     - -77.0 (-173.1 before repair)
     - -1,348.2
     - +8.5 (-69.5 before repair)
     - 0
     -
     -
     - ``top_clock_tree.rst``
   * - ``ctr_index-b``, run 1
     - ``c22c6a7``
     - global-route repair (stopped at the gate)
     - -85.5 (-172.9 before repair)
     - -1,290.4
     - -52.5
     - 0
     -
     -
     - ``index_route.rst``
   * - ``ctr_pool-a``, run 2, detailed route and threshold-only ECO
     - ``c22c6a7`` and the top's ECO stage
     - detailed route, ECO
     - -54.6 (-67.8 before the ECO)
     - -719.2
     - +3.3
     - 0
     - 0
     - 4,576
     - ``top_clock_tree.rst``
   * - ``ctr_index-a``, run 9 (corner keep-outs, leaf repair)
     - ``5cb4f23``
     - detailed route, ECO, sign-off
     - +7.2 (-6.7 before the ECO)
     - 0
     - +6.7
     - 0
     - 162
     - 3,365
     - ``index_route.rst``
   * - ``ctr_index-a``, run 10 (``u_pipe1``'s table turned R180)
     - ``5f719ed`` with the turn
     - detailed route (stopped)
     - -22.9 (route repair)
     - -115.5
     - +8.7
     - 0
     - 519 (10 iterations)
     -
     - ``index_route.rst``
   * - ``ctr_index-a``, run 11 (west write-data buffers, moved leaf drivers)
     - ``3c3cc9d``
     - detailed route, ECO, sign-off
     - +12.0 (+17.5 in the ECO stage)
     - 0
     - +6.1
     - 0
     - 0
     - 3,415
     - ``index_route.rst``
   * - ``ctr_index-a``, run 12 (pipeline inputs at 730 ps, reroute repair, port-skew ECO)
     - ``ee1c8e7``
     - detailed route, ECO, sign-off
     - +2.8 (+7.0 in the ECO stage)
     - 0
     - +4.8
     - 0
     - 0
     - 3,389
     - ``index_route.rst``
   * - ``ctr_pool-a``, run 3 (head with summaries and per-lane gates)
     - ``b8b5f28`` with the grid of ``3bad181``
     - tree (stopped)
     - -79.8 (-81.5 placed)
     - -443.9
     - +15.0
     - 1,326 (estimate)
     -
     - 4,879
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, run 4 (head on a plain enable)
     - ``b6ee801``
     - placement (stopped)
     - -215.3
     - -17,033.5
     -
     -
     -
     -
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, run 5 (new grid and rows, frozen head)
     - ``97e2692``
     - detailed route, ECO, sign-off
     - -10.5 (-49.1 before the ECO)
     - -11.6
     - +4.7
     - 0
     - 0
     - 4,525
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, run 6 (run 5's flow on the index's run 9)
     - ``2fa95a8``
     - detailed route, ECO, sign-off
     - -13.8 (-49.3 before the ECO)
     - -60.4
     - -0.2
     - 0
     - 0
     - 4,501
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, run 7 (route repair margins, slew target 220 ps)
     - ``ebc2731``
     - detailed route, ECO, sign-off
     - +7.4 (-15.4 before the ECO)
     - 0
     - +3.2
     - 0
     - 0
     - 4,591
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, run 8 (run 7's flow on the index's run 11)
     - ``7c711c1``
     - tree (stopped)
     - -44.4
     - -2,048.8
     - +15.0
     -
     -
     -
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, run 9 (spine blockage at 90%, on the index's run 12)
     - ``91925c1``
     - global-route repair (stopped at the gate)
     - -41.4 (-208.1 before repair)
     - -1,563.2
     - -27.7 (-97.9 before repair)
     - 0
     -
     -
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, run 10 (run 9 with setup and hold repair after the reroute)
     - ``3397e9f``
     - global-route repair (stopped at the gate)
     - -33.9 (-208.1 before repair)
     - -1,342.5
     - +11.9 (-97.9 before repair)
     - 0
     -
     -
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, run 11 (no spine blockage, clock-gate step in the ECO)
     - ``8aed4d1``, ECO stage ``7f85544``
     - detailed route, ECO, sign-off
     - +0.8 (-35.3 before the ECO)
     - 0
     - +11.4
     - 0
     - 0
     - 4,550
     - ``top_clock_tree.rst``
   * - ``ctr_bank``, supply pins at the drop points, rail stubs
     - ``b783d89`` (kept by ``e4080f7``)
     - detailed route, ECO, sign-off
     - +49.0
     - 0
     - +2.0
     - 0
     - 0
     - 1,749
     - ``ir_drop.rst``
   * - ``ctr_bank``, pins set on the final database (stopped)
     - ``58d67ec``
     - ECO stage's detailed route (stopped)
     -
     -
     -
     - 0
     - 11 (route stage), about 10 (ECO)
     -
     - ``ir_drop.rst``
   * - ``ctr_index-a``, pins at the drop points from the grid stage
     - ``b783d89``, ECO reroute ``64aa773``
     - detailed route, ECO
     - +8.7 (ECO stage)
     - 0
     - +0.1 (ECO stage)
     - 0
     - 4, then 2 after the ECO's reroute
     -
     - ``ir_drop.rst``
   * - ``ctr_index-a``, run 13 (run 12 with the pins set on the final database)
     - ``58d67ec`` (kept by ``e4080f7``)
     - detailed route, ECO, sign-off
     - +2.8
     - 0
     - +4.8
     - 0
     - 0
     - 3,391
     - ``ir_drop.rst``
   * - ``ctr_pool-a``, run 12 (drop-point grid, bank of ``b783d89``, index run 13)
     - ``e4080f7``
     - global-route repair (stopped at the gate)
     - -76.5 (-236.5 before repair)
     - -1,745.6
     - +12.0 (-98.5 before repair)
     - 0
     -
     -
     - ``ir_drop.rst``
   * - ``ctr_pool-a``, run 13 (strap pieces obstructed by the top, clock gates split)
     - ``dc0a527``, ECO step ``6c22241``
     - global-route repair
     - -14.9 (-170.5 before repair)
     - -18.4
     - +11.9 (-74.8 before repair)
     - 0
     -
     -
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, run 13
     - ``dc0a527``, ECO step ``6c22241``
     - detailed route, ECO, sign-off
     - +0.18
     - 0
     - +3.66
     - 0
     - 0
     - 4,646
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, run 14b (run 14 with the spine at 85%)
     - ``f2ca9ed`` and a placement change, not committed
     - global-route repair (stopped at the gate)
     - -65.3 (-202.6 before repair)
     -
     - +12.0 (-68.1 before repair)
     - 0
     -
     -
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, run 14 (far registers on buffers of their own)
     - ``f2ca9ed``
     - global-route repair
     - -22.9 (-169.6 before repair)
     - -91.8
     - +12.0 (-88.6 before repair)
     - 0
     -
     -
     - ``top_clock_tree.rst``
   * - ``ctr_pool-a``, run 14
     - ``f2ca9ed``, ECO step ``9b8ad54``
     - detailed route, ECO, sign-off
     - +0.32
     - 0
     - +10.38
     - 0
     - 0
     - 4,672
     - ``top_clock_tree.rst``
   * - ``ctr_index-b``, run 2 (revision A's run 12 flow)
     - ``8aed4d1``, ECO stage ``7f85544``
     - detailed route, ECO
     - +12.2 (+1.3 after global-route repair)
     - 0
     - -25.7 (ECO stage)
     - 0
     - 185
     - 3,431
     - ``index_route.rst``
   * - ``ctr_index-a``, 1.9-to-1 outline (134.784 x 170.640 um), outer channels 18 um
     - trial on ``88e7f79``
     - placement
     - +8.1
     - 0
     -
     - 886
     -
     - 3,040
     - ``outline_trials.rst``
   * - ``ctr_index-a``, 1.9-to-1 outline, outer channels 14 um
     - trial on ``88e7f79``
     - placement
     - +5.2
     - 0
     -
     - 317
     -
     - 3,038
     - ``outline_trials.rst``
   * - ``ctr_index-a``, 1.9-to-1 outline, fetch selected per column, outer channels 18 um
     - trial on ``88e7f79``
     - placement
     - +1.0
     - 0
     -
     - 128
     -
     - 3,024
     - ``outline_trials.rst``
   * - ``ctr_index-a``, 1.9-to-1 outline, fetch selected per column, outer channels 14 um
     - trial on ``88e7f79``
     - placement
     - +7.4
     - 0
     -
     - 0
     -
     - 3,025
     - ``outline_trials.rst``
   * - ``ctr_index-b``, 1.9-to-1 outline (126.144 um), both fixes
     - trial on ``88e7f79``
     - placement
     - +1.5
     - 0
     -
     - 0
     -
     - 3,015
     - ``outline_trials.rst``
   * - ``ctr_bank``, 1.9-to-1 outline (95.040 x 79.920 um)
     - trial on ``88e7f79``
     - placement
     - +110.7
     - 0
     -
     - 0
     -
     - 1,449
     - ``outline_trials.rst``
   * - ``ctr_bank``, 1.9-to-1 outline
     - trial on ``88e7f79``
     - route stage (stopped in the incremental global route)
     - -23.9 (global route)
     - -23.9
     - -26.8 (global route)
     - 0
     -
     -
     - ``outline_trials.rst``
   * - ``ctr_pool-a``, 1.9-to-1 outline, trial A (head and slot-word registers guided)
     - trial on ``88e7f79``
     - placement (legalization stopped)
     - -353.2 (after repair)
     -
     -
     -
     -
     -
     - ``outline_trials.rst``
   * - ``ctr_pool-a``, 1.9-to-1 outline, trial B (head registers guided until legalization)
     - trial on ``88e7f79``
     - placement
     - -151.4 (+0.1 after repair)
     - -20,963
     -
     - 34,975
     -
     - 4,721
     - ``outline_trials.rst``
   * - ``ctr_pool-a``, 1.9-to-1 outline, trial C (head with its logic at the spine crossing)
     - trial on ``88e7f79``
     - placement (legalization failed)
     - -394.2 (after repair)
     -
     -
     -
     -
     -
     - ``outline_trials.rst``
   * - ``ctr_pool-a``, outline with 77.760-um banks (361.152 x 183.600 um), trial B's placement
     - trial on ``88e7f79``
     - placement
     - -157.2 (-12.9 after repair)
     - -13,773
     -
     - 18,949
     -
     - 4,571
     - ``outline_trials.rst``
   * - ``ctr_bank`` on the current flow (pin map, derived drop points)
     - ``cdbe781``
     - detailed route, ECO
     - +49.0 (final database byte-identical to ``b783d89``'s)
     - 0
     - +2.0
     - 0
     - 0
     - 1,816
     - ``outline_trials.rst``
   * - ``ctr_pool-a``, run 15 (run 14 with the scan restitch by leaf, scratch folder)
     - ``b0a7430``
     - global-route repair
     - -18.6 (-38.8 before repair)
     - -22.6
     - +12.0 (-10.8 before repair)
     - 0
     -
     -
     - ``top_hold_buffers.rst``
   * - ``ctr_pool-a``, run 15 (scratch folder)
     - ``b0a7430``
     - detailed route, ECO, sign-off
     - +13.2 (-35.2 before the ECO)
     - 0
     - +7.0
     - 0
     - 0
     - 4,426
     - ``top_hold_buffers.rst``
   * - ``ctr_pool-a``, run 15 rebuilt by ``make`` from its floorplan
     - ``9c8ceca`` (ECO stage ``da9b3e6``)
     - detailed route, ECO
     - +13.2 (-18.6 after global-route repair)
     - 0
     - +7.0
     - 0
     - 0
     - 4,428
     - ``top_hold_buffers.rst``
   * - ``ctr_index-b``, run 3 (tables on revision A's strap phase, ECO buffers)
     - ``da9b3e6``
     - detailed route, ECO, sign-off
     - +5.3 (+4.9 after global-route repair)
     - 0
     - +3.1 (-5.7 after global-route repair)
     - 0
     - 0
     - 3,419
     - ``index_route.rst``
   * - ``ctr_pool-b``, run 1
     - ``da9b3e6``, ECO stage ``7f2bda7``
     - detailed route, ECO, sign-off
     - +9.97 (+15.9 after global-route repair)
     - 0
     - +8.5
     - 0
     - 4 (after the ECO's reroute)
     - 4,416
     - ``top_revision_b.rst``
   * - every run, release build from an empty folder (``ctr_bank``, ``ctr_index-a``, ``ctr_index-b``, ``ctr_pool-a``)
     - ``5430de4``
     - synthesis to final layout
     - byte-identical final databases to the bank of ``b783d89``, index runs 13 and 3 and top run 15
     -
     -
     -
     -
     -
     - ``release.rst``
   * - ``ctr_pool-b``, run 2 (ECO edge guards, release build)
     - ``5430de4``
     - detailed route, ECO, sign-off
     - +9.9 (-26.8 before the ECO)
     - 0
     - +8.5
     - 0
     - 0 (5 after the route stage)
     - 4,418
     - ``release.rst``
   * - ``ctr_pool-b``, run 3 (edge guards in the route stage, release 1.0 build)
     - ``c788bda``
     - detailed route, ECO, sign-off
     - +5.0 (-38.6 before the ECO, +13.9 after global-route repair)
     - 0
     - +8.3
     - 0
     - 0 (after the route stage)
     - 4,413
     - ``top_revision_b.rst``, ``release.rst``
   * - every run, release 1.0 build from an empty folder (``ctr_bank``, ``ctr_index-a``, ``ctr_index-b``, ``ctr_pool-a``)
     - ``c788bda``, signed off on ``f70567b``
     - synthesis to sign-off
     - byte-identical final databases to the bank of ``b783d89``, index runs 13 and 3 and top run 15; SIGNOFF PASS at the release bars on every level of both revisions
     -
     -
     -
     -
     -
     - ``release.rst``
   * - ``ctr_pool-a``, hold-buffer recovery trial (ECO on run 15's routed database, not adopted)
     - ``11059b6`` with the ECO step committed after it
     - ECO, final
     - +12.9
     - 0
     - +7.5
     - 0
     - 764 in the router's own session; sign-off's routing check: 1 (M2 at ``u_bank0``'s edge)
     - 102 hold buffers (7.6) fewer than run 15
     - ``top_hold_buffers.rst``
   * - every partition, release run from an empty folder on views timed on extracted parasitics (``ctr_bank``, ``ctr_index-a``, ``ctr_index-b``)
     - ``4bcfab3``
     - synthesis to sign-off
     - final databases byte-identical to release 1.0's; only the views changed; SIGNOFF PASS at the release bars
     -
     -
     -
     -
     -
     - ``partition_views.rst``, ``release.rst``
   * - ``ctr_pool-a``, run 16 (run 15's flow on the extracted views)
     - ``4bcfab3``
     - synthesis to sign-off
     - +6.0 (-26.6 before the ECO, +17.4 after global-route repair)
     - 0
     - +9.5
     - 0
     - 0
     - 4,428
     - ``partition_views.rst``
   * - ``ctr_pool-b``, run 4 (run 3's flow on the extracted views)
     - ``4bcfab3``
     - synthesis to sign-off
     - +0.6 (-29.9 before the ECO, +15.3 after global-route repair); port skew 63.7 ps, **sign-off fails**
     - 0
     - +5.8
     - 0
     - 0
     - 4,450
     - ``partition_views.rst``
