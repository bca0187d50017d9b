Partition views on extracted parasitics
=======================================

The top sees each partition only through its timing views: its placement and repair
time the boundary with them, its tree stage pads each partition's clock feed to the
view's insertion delay, and its sign-off reads them as the partitions' Liberty. Up to
release 1.0 the view step (``flow/abstract.tcl``) read ``6_final.spef`` beside the final
database when that file existed, and otherwise timed the view on placement estimates
without a message. No stage wrote ``6_final.spef``, so every view that ``make`` wrote
for the bank and both indexes was timed on placement estimates, with the clock wires at
M5's resistance.

The mend (``4bcfab3``):

- The finish stage extracts the final database (the written ``6_final.odb``, fill
  included) into ``6_final.spef``, with the rules and via resistances of the ECO stages
  (``extract_spef`` in ``flow/route_util.tcl``, which the ECO stages now call as well).
- The view step times a routed database only on the SPEF of the same name and stops
  without it. A database without wires (a placed view for a trial floorplan of the top)
  is still timed on placement estimates.
- The views' stamps take the SPEF as an input.

The step's own failure is the check. On the release 1.1 build's final bank database,
without a SPEF beside it (a scratch folder with only the database), the view step of
``fb1bba0`` wrote ``ctr_bank_slow.lib`` and ``ctr_bank_fast.lib`` with no message; the
view step of ``4bcfab3`` stopped::

    Error: abstract.tcl, 28 .../ctr_bank/6_final.odb is routed, and its extracted
    parasitics .../ctr_bank/6_final.spef are missing

What changed in the views
-------------------------

The final databases of the bank, index A and index B came out of the release 1.1 build
byte-identical to release 1.0's (sha256 ``713a852b...``, ``4db9ea46...`` and
``c7d9a315...``), so the views below differ only in their parasitics. "Estimate" is the
view step of ``fb1bba0`` run on those databases in a scratch folder with no SPEF, which
is how release 1.0's views were made; "extracted" is the release 1.1 build's view.

Insertion delay (``clk`` to the registers, rising), in ps. The top's tree stage reads
the slow view's maximum.

.. list-table::
   :header-rows: 1

   * - Partition
     - Corner
     - Minimum, estimate
     - Minimum, extracted
     - Maximum, estimate
     - Maximum, extracted
   * - ``ctr_bank``
     - SS
     - 193.4
     - 197.1
     - 284.0
     - 312.0
   * - ``ctr_bank``
     - FF
     - 113.9
     - 117.7
     - 170.9
     - 196.5
   * - ``ctr_index``, revision A
     - SS
     - 253.7
     - 273.4
     - 338.4
     - 373.6
   * - ``ctr_index``, revision A
     - FF
     - 158.3
     - 171.6
     - 215.6
     - 249.7
   * - ``ctr_index``, revision B
     - SS
     - 268.1
     - 311.4
     - 383.6
     - 411.2
   * - ``ctr_index``, revision B
     - FF
     - 167.4
     - 201.3
     - 241.0
     - 265.7

The extracted insertion delays are 25 to 43 ps longer than the estimates; the
index's own runs had found its skew about 110 ps above the M5 estimate after global
routing, but its view's insertion delay moved by 35 ps (revision A) and 28 ps (B).

Change of the port arcs from estimate to extracted, in ps: for each arc the largest
value of its table, rising and falling together; the median over the ports, and the
range with the port at each end.

.. list-table::
   :header-rows: 1

   * - Partition
     - Hold requirement at the inputs, FF
     - Setup requirement at the inputs, SS
     - Clock to output, SS
     - Clock to output, FF
   * - ``ctr_bank`` (121 inputs, 136 outputs)
     - +5.3 (+0.1 ``rc_entry[5]`` to +20.7 ``upd_valid[3]``)
     - -4.2 (-20.5 to +2.5)
     - -8.1 (-30.2 ``rc_bytes[21]`` to +1.8)
     - -0.2 (-9.8 to +3.4)
   * - ``ctr_index``, A (397 inputs, 306 outputs)
     - +17.1 (+13.3 ``tbl_wdata[5]`` to +34.1 ``rst_n``)
     - -18.2 (-32.6 to -10.1)
     - -2.9 (-28.8 ``lane_index[4]`` to +57.7 ``scan_out[0]``)
     - +6.9 (-4.8 to +49.3 ``scan_out[0]``)
   * - ``ctr_index``, B
     - +13.5 (+9.6 ``pipe0_meta[12]`` to +53.4 ``scan_in[1]``)
     - -14.2 (-65.8 ``scan_in[1]`` to -8.3)
     - +14.3 (-31.1 ``pipe0_ready`` to +73.1 ``scan_out[0]``)
     - +18.7 (-4.3 to +60.6 ``scan_out[0]``)

The hold requirement at every index input rose by 10 to 53 ps at FF: on the estimate,
the top's repair and its sign-off saw the index's inputs 13 to 17 ps (median) easier to
hold than the extracted index is. The flat timing run, which reads every level's
extracted parasitics, passed on both revisions in release 1.0 (hold +4.27 ps in A,
+3.10 ps in B, inside the partitions), so no release 1.0 path is known to have failed.

Tops on the extracted views (top run 16, top B run 4)
-----------------------------------------------------

Both tops were built again from synthesis on the new views, in the release run below
(``make -j3 THREADS=8 signoff REV="a b" SIGNOFF_ARGS="-j 6 --release"`` on ``4bcfab3``,
a clean clone and an empty build folder). Their floorplan, grid and placement inputs are
unchanged, but every stage reads the views.

The tree stage's partition delay chains (``flow/ctr_pool/cts.tcl``), at SS on
placement wires:

.. list-table::
   :header-rows: 1

   * - Top
     - Top registers' mean arrival
     - ``u_index``: pin, view insertion, delay steps
     - Banks: pin, delay steps
   * - A, run 15 (estimate views)
     - 503.3 ps
     - 138.4 ps, 338.4 ps, 1
     - not recorded
   * - A, run 16
     - 499.8 ps
     - 141.3 ps, 373.6 ps, 0
     - 199.3 to 247.9 ps, 0 at every bank (view insertion 312.0 ps)
   * - B, run 4
     - 544.0 ps
     - 138.1 ps, 411.2 ps, 0
     - 194.8 to 244.3 ps; 2 at ``u_bank0``, 1 at ``u_bank2``, 0 at the others

The index's registers now sit about 15 ps (A) and 5 ps (B) after the top's mean, where
run 15's one delay step was the estimate's. The stages that followed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top A run 16
     - Top B run 4
   * - After the tree and its repair (placement wires)
     - setup +16.9 ps, hold +15.0 ps
     - setup -2.3 ps after the first repair, hold +14.9 ps
   * - Hold buffers, tree and route stages
     - 641 and 663
     - 644 and 818
   * - After global-route repair (50 ps setup and 13 ps hold uncertainty)
     - setup +17.4 ps, hold +12.0 ps
     - setup +15.3 ps, hold +12.0 ps
   * - Detailed routing
     - 0 violations, 426,221 um of wire
     - 0 violations (edge guards), 429,722 um
   * - ECO stage, on the extracted wires
     - -26.6 ps before, +6.0 ps after; hold +9.5 ps
     - -29.9 ps before, +0.6 ps after (13 swaps for port skew, 108 faster); hold +5.8 ps

Sign-off
--------

Every sign-off run had ``--release``. The ``lock`` check read N/A in every run, because
the clone stood outside the project's folder; ``signoff lock`` in the project's checkout,
whose ``signoff/`` limits are those of the clone, read ``LOCK PASS`` (0 of 3 locked files
missing or changed).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Other figures
   * - ``ctr_bank`` (both revisions' folders)
     - SIGNOFF PASS, 27 checks
     - +49.0 ps
     - +2.0 ps
     - 57.9 mW, unchanged
   * - ``ctr_index-a`` (run 13)
     - SIGNOFF PASS, 27 checks
     - +2.8 ps
     - +4.8 ps
     - 24.0 mW, unchanged
   * - ``ctr_index-b`` (run 3)
     - SIGNOFF PASS, 27 checks
     - +5.3 ps
     - +3.1 ps
     - 24.3 mW, unchanged
   * - ``ctr_pool-a`` (run 16)
     - SIGNOFF PASS, 29 checks
     - +6.0 ps
     - +9.5 ps
     - 262.7 mW, cell area 4,428.4 um², 426,340 um of wire, clock slew 42.1 ps at
       TT, port skew 25.6 ps, IR drop 1.30%
   * - ``ctr_pool-b`` (run 4)
     - **SIGNOFF FAIL**, 29 passed, ``clocks`` failed
     - +0.6 ps
     - +5.8 ps
     - port skew 63.7 ps at SS and 52.4 ps at TT against 50 ps; 263.2 mW, cell area
       4,449.9 um², 429,730 um, clock slew 49.0 ps, IR drop 1.11%

Top B's port skew: the four registers of the top that its ``clk`` ports time in ``func``
are its own scan chains' ends, and ``u_sched.u_skid.g_slot[1].word[230]``, the first
register of chain 10 (its scan input is ``scan_in[10]``), is clocked at 433.7 ps at SS
against their mean of 497.4 ps. It hangs on a leaf of skid slot 1's gated clock
(``clknet_1_0__leaf_u_sched.u_skid.g_slot[1].slot_clk_split8``). The tree stage's scan
restitch by leaf chooses the chains' ends without regard to their clock arrival, and the
ECO stage's port-skew step balances its own set of 90 registers (worst 216.5 ps after
its 13 swaps), not these four. Top A's four read 25.6 ps.

Project checks (``scripts/signoff.sh``): revision A 14 of 15 steps, revision B 13 of 15.

- Flat timing: A setup +0.86 ps (``pipe2_meta[22]`` into ``u_index``), hold +4.26 ps
  (inside ``u_bank1``); B setup +0.61 ps, hold +3.10 ps (inside ``u_index``). Both pass;
  setup is 9.95 ps (A) and 4.41 ps (B) below release 1.0's.
- Summed IR drop: worst 1.904% (A) and 1.701% (B), both at ``u_bank1`` on VDD, as in
  release 1.0.
- Floorplan check of the tops: A fails the outline (1.518 to 1) and the spine segment
  (60.5%), B the spine segment (60.6%). Both are in ``signoff/pending``. The segment
  fills from 55.4% at placement to 59.6% after the tree stage and 60.5% after the route
  stage (A; B 54.9%, 59.3%, 60.6%), and its hold buffers are 23.7 um² (A, 263 cells) and
  24.7 um² (B, 282) of it. Top run 15 read 60.2% and top B run 3 60.0% on the estimate
  views; their segments' contents were not recorded, so how much of the rise the new
  views' hold requirements cause is not measured.
- Scan shift through every level's chains, the latency check and the four-state check
  pass in both revisions.
