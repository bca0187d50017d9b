Top, revision B
===============

Revision B's top is revision A's flow on the narrower outline: the banks move west
by 8.640 um, the index is revision B's (run 3, ``runs/index_route.rst``), and the
pins come from the same pin map. The bank is the routed database that revision A
uses (``build/ctr_bank/6_final.odb``, sha256 ``713a852ba56ae105ff0dfdf99cd812f7``
``7bb4c328d0f3736f2f574ea87ef12f77``, the bank of ``b783d89``).

Trial on placed views
---------------------

Before index run 3 was routed, the top's stages ran through global-route repair in a
scratch folder on 4 threads, with the LEF of run 3's placed index and run 2's timing
views. Its power grid stage first failed its own check (22 of 1,178 index supply pins
without an M8 strap of their net): the floorplan database still held run 2's older
view of the index, whose supply pins predate the cut at the drop points. On run 3's
placed view every pin had its strap and stack. The tree ended at +16.5 ps setup and
+15.0 ps hold, and global-route repair at +15.1 ps and +12.0 ps. Nothing from the
trial is used.

Run 1
-----

``make THREADS=8 ctr_pool-b-finish`` on ``da9b3e6``, beside revision A's index
rebuild and sign-off; its ECO stage ran again with the router retry described below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision A, run 15
     - Revision B, run 1
   * - Placement estimate overflow; setup after legalization (ps)
     - 193; -30.6
     - 299; -26.0
   * - After the tree and repair (setup / hold, ps); hold buffers
     - -4.5 / +15.0; 594
     - +14.1 / +15.0; 578
   * - Global route (ps)
     - -38.8 / -10.8
     - -131.3 / -7.5
   * - After global-route repair (ps); hold buffers
     - -18.6 / +12.0; 615
     - +15.9 / +12.0; 599
   * - Detailed-route violations; wire
     - 0 after 7 iterations; 426,702 um
     - 5 after 20 iterations (75 min); 425,227 um
   * - Threshold ECO, extracted wires (ps)
     - -35.2 / +7.0 before, +13.2 / +7.0 after
     - -26.8 / +8.5 before, +9.9 / +8.5 after (185 cells faster, 8 for port skew)
   * - Utilization
     - 86.3%
     - 86.2%

The five router markers were M2 spacing between top wires and the banks' west
edges (x 124.416 and 221.184 um). The ECO stage takes the marked nets' wires away
and routes them again; its first router run stopped with DRT-1231 at
``u_sched.u_skid.g_slot[9].word[94]``'s scan-enable pin, a pin of a net that had kept
its wires. The stage now catches that error, takes that pin's net (``net9792``) off
too and runs the router again (``flow/eco_vt.tcl``, ``detailed_route_again``).
The second router run took 44 minutes and ended after 20 iterations with 4
markers, all of them M2 spacing of 13 nm between ``_08767_`` (two), ``_18807_`` and
``_18944_`` and ``u_bank1``'s west edge (x 221.171 to 221.184 um), the nets that the
route stage had left marked there. Why the router leaves wire ends against that
edge in revision B and not at revision A's x 229.824 um was not found. The ECO
stage's figures on its own extraction were +9.9 ps setup and +8.5 ps hold, with
the SLVT share at 13.1%.

``signoff run signoff/b/ctr_pool.toml -D rev=b -j 14 --record`` on run 1 ended
**SIGNOFF FAIL** with 29 checks passed and one failed: ``routing``, on the four
markers above (``signoff/pending`` lists them). Every other check passes: setup
+9.97 ps, hold +8.5 ps, clock slew 32.8 ps at TT, static IR drop 1.06% (VDD) and
0.96% (VSS), DRC in the checked windows, LVS,
the levels check on the bank's and index run 3's signed-off GDS, and ``frozen``,
which holds every pin's shape, edge and order to revision A's final top. Die
64,807 um², cell area 4,415.7 um², wire 425,290 um, power 257.4 mW.

The project's checks, run one at a time on run 1 (not through ``make signoff
REV=b``): flat timing passes (setup +9.97 ps, hold +3.10 ps, inside index run 3 on
a scan path), the summed IR drop passes at every partition (worst 1.676% on VDD
at ``u_bank1``), scan shift passes on the top and on index run 3, the index's
floorplan check passes (46.7% against 48%, SLVT 13.1%), and the top's fails only
the spine segment beside ``u_bank0`` (60.0% as printed, over 60% before rounding;
revision A: 60.2%). Outline 309.312 x 209.520 um, 1.476 to 1, 64,807 um²; SLVT
13.1% for the top and for the block.

``ctr_pool-b_final.png`` is run 1's final layout before fill.

Run 2
-----

Run 2 is run 1's flow with the ECO stage's edge guards (``5430de4``), built in the
release run's empty build folder; its route database is byte-identical to run 1's,
and its ECO stage ended with no router violation. The record is in
``release.rst``. Run 2's final picture is byte-identical to run 1's ``ctr_pool-b_final.png``
at its scale.

Run 3
-----

Run 3 moves the edge guards of run 2 into the route stage (``c788bda``). In revision B
the top's level file lays an M3 routing obstruction one pitch (36 nm) wide along the
west and east edges of all four banks before global routing, so no wire or via takes
the last M3 track beside a bank. Revision A's top takes no guard, and its route, ECO
and final databases came out byte-identical to run 15. Run 3 was built in the second
release run's empty build folder (``release.rst``), beside top A.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (guards in the ECO stage)
     - Run 3 (guards in the route stage)
   * - Global route, before repair
     - -131.3 ps, hold -7.5 ps
     - -118.6 ps, hold -3.3 ps
   * - After global-route repair
     - +15.9 ps, hold +12.0 ps
     - +13.9 ps, hold +12.0 ps
   * - Detailed routing
     - 5 markers after 20 iterations
     - 0 after 7 iterations, 1 h 22 min beside top A
   * - Wire
     - 425,227 um
     - 424,838 um
   * - ECO stage, on the route stage's extraction
     - -26.8 ps before, +9.9 ps after; reroute of 7 nets, 57.5 min
     - -38.6 ps before, +5.0 ps after, hold +8.3 ps; no reroute
   * - SLVT share
     - 13.1%
     - 13.1%

The threshold ECO's setup passes swapped 246 cells one flavour faster (-12.9 ps after
them), and its clock step changed the two clock buffers ahead of the head's data clock
gate (to BUFx12 and BUFx8), which took setup to +5.0 ps.
``ctr_pool-b_final.png`` is now run 3's final layout.
