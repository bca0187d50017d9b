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

Index-to-merge class, read on sign-off's extraction
----------------------------------------------------

A script in a scratch folder read run 15's final database with the flow's timing setup
(the views of the partitions, the functional constraints, one corner a session) and
sign-off's extracted parasitics of that run, and reported every path from the index's
outputs into the merge registers (268 paths, one a merge register) and every path into
and out of the index. Nothing was rebuilt.

.. list-table::
   :header-rows: 1

   * - Figure (run 15, sign-off's extraction)
     - FF
     - SS
   * - Clock at the index's pin (ps)
     - 68.9
     - 121.4 (early), 143.9 (late)
   * - Index lane outputs, clock to output in the view (ps)
     - 235.5 to 281.2, median 247.9
     - 415.9 to 515.0, median 441.7
   * - Clock at the merge registers (ps)
     - 288.0 to 321.1, median 292.9
     - 477.9 to 518.2, median 483.6
   * - Worst hold slack into the merge registers (ps)
     - +25.3
     - +85.3
   * - Worst setup slack into the merge registers (ps)
     -
     - +229.4

The lane data leaves the index about 317 ps after the clock edge at FF (median), and
the merge registers hold it until about 304 ps (their clock, 8 ps of hold uncertainty
and about 3 ps of hold time). 200 of the 268 paths carry 215 hold buffers: 111 from the
tree stage (placement wires, 15 ps margin) and 104 from the route stage (global-route
wires, 13 ps of hold uncertainty against sign-off's 8, and 12 ps margin). Less their
buffers' delay, those 200 paths would keep -10.6 to +31.5 ps of hold (median 11.8 ps), so
the class is a near miss that the repair margins turn into buffers.

The tree stage's partition delay step put one 24-ps step ahead of the index: pin at
138.4 ps, view insertion 338.4 ps, top registers at 503.3 ps, at SS on placement wires.
Clocking the whole index later does not serve. The index drives the block's four
pipeline ready outputs (``u_index/pipe3_ready`` to the port ``pipe3_ready``: +17.5 ps of
setup at SS, against an output budget referred to the top's register clock), and every
picosecond of a later index clock comes off them: one more step would leave -6.5 ps. The top's inputs into the
index keep +37.3 ps of hold at FF and +37.3 ps of setup at SS. What would remove the cause
is a later clock on the index's lane registers alone, a delay on their leaves inside the
index's own tree, which rebuilds both indexes and both tops; that was not run.

Hold-buffer recovery on the extracted wires (trial, not adopted)
-----------------------------------------------------------------

The buffers can still go where the extracted wires show them unneeded. The ECO stage
(``flow/eco_vt.tcl``) took a step for the runs in ``HOLD_RECOVERY_RUNS``: each hold buffer
whose removal leaves every path through it at least 15 ps of hold at every corner goes,
its loads moving to its input net, when the input net's driver has 50 ps of setup to
spare; the changed nets are routed again after an incremental global route, extracted
again, and the hold passes run once more. It was tried on top run 15's routed database in
a copy of the release build folder (``make -j2 THREADS=8 ctr_pool-a-finish
ctr_pool-b-finish``, 8 threads a run), with the other three ECO runs alongside as a control.

- 317 buffers had an estimated 15 ps left without them; 102 (7.6 um²) went, on 101 nets,
  and 215 stayed, since with the moved pins not yet wired the check reads 2 to 7 ps less
  than the estimate.
- On the wires extracted again: setup +12.9 ps, hold +7.5 ps (before the step +13.2 and
  +7.0 ps). The floorplan check on the resulting final layout read the spine segment
  between ``u_bank0`` and ``u_index`` at 59.8%, within the plan's 60%, and every other
  segment as before or lower.
- Detailed routing in the ECO's session stopped twice with DRT-1231 on scan-enable pins of
  untouched registers (``u_sched.u_skid.g_slot[8].word[262]``,
  ``u_sched.g_merge[0].u_merge.merge_index[10]``); the stage's retry took those nets'
  wires too. The third pass read 2,211 violations after its first iteration and 764 from
  its 6th iteration to its last, 715 of them spacing on M1 and M2 between a clock net
  (which carries the tree's non-default rule) and its neighbours. The stage took from 11:54
  to about 14:06, where the ECO of run 15 takes 2.5 minutes.
- ``signoff run signoff/ctr_pool.toml -D rev=a --only routing`` on that final layout
  failed with one violation: M2 spacing between ``net11165`` and ``u_bank0``'s edge at
  (133.050, 187.263) um, a net that the step did not change and the router moved in its
  iterations, the case that revision B's edge guards answer. Its other five items passed,
  with the note that nets with a non-default rule are held to the LEF's spacing.
- OpenROAD's own checker (``drt::check_drc`` in a session of its own) read 558 markers on
  run 15's routed database, which the route stage had closed with none, and 557 on the
  trial's; the router's count in a fresh session is therefore no measure of the layout.
- A second trial at 10 ps took out 639 buffers (49.1 um²) on 634 nets, met the same
  DRT-1231 twice, and was stopped in its router's first passes.

The committed step also routes again the output net of a buffer that it puts back; in the
trial those nets were routed as new nets of the incremental global route, and the routing
check found no open. The step is kept in the ECO script with ``HOLD_RECOVERY_RUNS`` empty, so no run takes it,
and top run 15 stays revision A's layout. The three control runs (index A, index B, top B)
wrote ECO databases byte-identical to the release's. Before it can serve, the reroute needs
the banks' edge guards of revision B's route stage and a router that does not chase the
clock nets' non-default spacing in a fresh session; neither was tried.
