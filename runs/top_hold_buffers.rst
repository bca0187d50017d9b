Top run 14: where the hold buffers sit and what needs them
==========================================================

Top run 14's final database holds 2,637 hold buffers (``hold*``, 213 um², 4.6% of the
top's cells), inserted by the tree stage, the route stage's repairs and the ECO. A
script in a scratch folder walked each chain of them back to the pin that launches it
and forward to the pins that capture it, and a second counted their area by region of
the floorplan. Both read the final database only; nothing was rebuilt.

By capture pin, 1,452 buffers feed a scan input (``SI``) directly, 123 a functional
data input and 714 logic ahead of a register. The largest launch-to-capture classes:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Launch
     - Capture
   * - 897
     - ``u_sched.u_skid.g_slot`` (skid slot words)
     - ``u_sched.u_skid.g_slot``
   * - 147
     - ``u_sched.u_head.upd_bytes`` (crossbar registers)
     - ``u_sched.u_head.upd_bytes``
   * - 123
     - ``u_index`` (lane outputs)
     - ``u_sched.g_merge`` (merge registers)
   * - 48
     - ``u_sched.u_head.upd_entry``
     - ``u_sched.u_head.upd_entry``
   * - 41
     - ``u_cmd.resp_data``
     - ``u_cmd.resp_data``
   * - 29
     - ``u_sched.u_head.want``
     - ``u_sched.u_head.want``

No functional path runs from one skid slot word to another, or between two crossbar
registers of one field, so those classes are scan shift hops. Each slot and the
head's data have a clock gate of their own, and the tree stage splits every gate with
more than 64 registers into copies beside their groups. A chain stitched at placement,
by position within each gate's registers, then hops between leaves of different
insertion delay, and every such hop needs hold buffers at the fast corner. The second
cause is the index's lane outputs into the merge registers (123 buffers): the index's
clock arrives at its lane registers later than the top's tree clocks the merge
registers, which the tree stage's partition delay step balances only in part.

By area the buffers sit in the east row channel (69 um², beside the east banks'
crossbar registers), the strips (65 um², where most skid words are), the spine
(38 um²) and the column channel (21 um²).

Fix
---

The tree stage now stitches the core clock's chains again after the tree (``b0a7430``):
each leaf's registers in a row, and the leaves in a greedy walk from the scan input
that goes to the nearest leaf clocked no more than 5 ps later than the last, and to a
later one only at a cost of 2 um per ps. The pclk chain (210 flops) is left as it is.
Top run 15 rebuilt run 14 in a scratch folder with it, from the floorplan, on views
written from the same partition databases, 8 threads. Its placement repeated run 14's
(-30.6 ps after legalization) and passed its route gate at -18.6/+12.0 ps (run 14:
-22.9/+12.0). The chains came out at 2,490 and 2,491 flops on 326 and
365 leaves, and 899 buffers that had driven only scan inputs were removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Hold endpoints after the tree
     - 759
     - 630
   * - Hold buffers, tree stage
     - 718
     - 594
   * - Global route, setup WNS / TNS (ps)
     - -169.6 / -9,767
     - -38.8 / -261
   * - Global route, hold WNS / TNS (ps)
     - -88.6 / -8,380
     - -10.8 / -55
   * - Global route wire (um)
     - 563,104
     - 485,239
   * - Hold buffers, route stage
     - 1,919
     - 615
   * - Setup after the incremental route (ps)
     - -25.3
     - -21.6

Run 15 then went on through detailed routing (no violations after 7 iterations, 70
minutes, 426,702 um of wire and 420,828 vias against run 14's 494,052 um and 457,655),
extraction (-35.2 ps before the ECO, run 14: -54.5 ps) and the threshold ECO (79 cells
one flavour faster and 4 clock cells moved, +13.2 ps setup and +7.0 ps hold, SLVT 13.0%;
run 14: +0.3 and +10.4 ps). Its final database holds 1,212 hold buffers (105.5 um²)
against run 14's 2,637 (213 um²); 919 of them still feed scan inputs, 648 between skid
slot words, where a slot's registers share few leaves with their chain neighbours.

Sign-off ran in a clean clone of ``f402cb2`` whose build folder held run 15 and the
partitions' final files (``signoff run signoff/ctr_pool.toml -j 7 --record``):
SIGNOFF PASS with 28 checks (the lock check does not apply outside the checkout), setup
+13.2 ps, hold +7.0 ps, clock slew 36.7 ps at TT, static IR drop 1.27% (VDD) and 0.93%
(VSS), DRC in the checked windows and LVS passed. The first attempt had failed the partitions' levels check, because the
bank's GDS there had been streamed again by the bank's rebuild and no bank run had judged
it; with that, the top's drop run had drawn no bank current, which the summed-drop script
caught (``power/u_bank0`` to ``u_bank3`` at 0 mW). The bank's own sign-off on the same
files then ended SIGNOFF PASS (26 checks; the lock check does not apply outside the
checkout), and the top's was run again. The project's checks on run 15: flat timing
passes (+10.81 ps setup, +4.27 ps hold), the summed IR drop passes at every partition (worst 1.87%), scan shift passes on the top's 13
chains (15,248 flops), and the floorplan check fails the outline (1.518 to 1) and the spine
segment beside bank 0 (60.2%, run 14 62.7%), with SLVT at 13.0% for the top and the block.

Global routing needed 78 mm less wire, most likely from the chains' shorter hops and
the hold buffers that were not needed; the setup gain at global route was not traced
further. The index-to-merge class is
untouched; it needs the lane registers' latency in the tree stage's partition delay
step.

``make THREADS=8 ctr_pool-a-finish`` at ``9c8ceca`` (its ECO stage with the script of
``da9b3e6``, whose buffer step the top does not take) rebuilt run 15 from its floorplan
in 92 minutes, with index run 12 and bank views: the routed, ECO and final databases,
the DEF and the netlist are byte-identical to the scratch folder's run 15; the GDS
differs, as each streaming writes its own time stamp. Setup +13.2 ps and hold +7.0 ps
after the ECO, 426,702 um of wire, no router violations.
