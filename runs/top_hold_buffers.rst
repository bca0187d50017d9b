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

Fix, not yet run: stitch the top's chains after the tree, by clock leaf, so that a hop
stays on one leaf buffer, with the order along a chain taken from later to earlier
leaves where it must cross. That moves the stitch from the place stage to the tree
stage, so it needs a top run of about three hours, which this session did not start.
The index-to-merge class needs the index's lane registers' latency in the tree stage's
partition delay step.
