First synthesis and the choice of SUBBANKS
==========================================

Run: ``make synth`` at commit ``e026c90``, Yosys with timing-driven ABC
mapping at the SS corner, LVT first with RVT and SLVT allowed, flops on scan
twins. Figures from ``build/<level>/synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells (signoff's count)
     - Cell area (um²)
     - Flops
     - Copies
   * - ``ctr_bank``
     - 9,064
     - 7,930
     - 1,260 plus 8 memories
     - 2,002
     - 4
   * - ``ctr_index``
     - 22,776
     - 20,616
     - 2,497 plus 4 memories
     - 2,049
     - 1
   * - ``ctr_pool`` (own logic, partitions as black boxes)
     - 20,767
     - 18,914
     - 3,063
     - 5,093
     - 1

The total with ``SUBBANKS`` = 4 is 4 x 9,064 + 22,776 + 20,767 = 79,799 cells
before placement, clock tree and hold repair. The requirement's figure of
about 111,000 placed cells rested on an estimate of 19,000 cells for a bank.
The bank came out at less than half of that, because each sub-bank's logic is
a six-entry queue, a two-stage read-add-write pipeline and a 64-bit adder
pair, and the counters themselves live in the memories.

``SUBBANKS`` = 4 is the largest legal value, and a smaller value removes
sub-banks from every bank and narrows the top's crossbar, so it only moves
the total further below 111,000. ``SUBBANKS`` therefore stays at 4. No logic
is added to reach the estimate; the outline is derived from these areas
instead (see the plan, section on floorplan and sizes).
