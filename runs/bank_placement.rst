Bank partition: outline and sub-bank guides
===========================================

Runs: the place stage of ``ctr_bank`` at commit ``587d194``.

The bank's netlist came out at 8,554 cells (1,238 um²) with 2,002 flops and
eight counter memories, against the 19,000 cells the plan had assumed. With
the planned 28-um slices the bank placed at 38%, so each sub-bank's slice was
narrowed to 23.328 um (the bank 93.312 x 87.480 um), which gives 46.4% at
placement and about 50% expected once the clock tree and the memories' hold
buffers are in. The two stacked memories (67.2 um) and the pin band set the
height.

The first narrow placement had 1,063 global-route overflow (M2 868, M4 158),
every overflowing gcell over a memory, where M1 to M4 are blocked and the
partition has no horizontal layer above. Tracing the nets showed the
read-and-clear mux that joins the four sub-banks placed at their centroid
among the memories, and sub-bank 0's forwarding muxes east of memory 0, in
slice 1's column. Each sub-bank's registers and the logic that feeds only
them are now kept in a region in their own slice, west of its memories.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Overflow
     - Wirelength (um)
   * - 28-um slices, no guides
     - +153
     - not read
     -
   * - 23.3-um slices, no guides
     - +125
     - 1,063
     - 153,453
   * - 23.3-um slices, sub-bank regions
     - +111
     - 0
     - 105,768

A guide for the sum loop alone made the placer diverge (GPL-0305); the
13.9-um column already keeps those registers beside the memories' pins.

At commit ``6d68e7d`` the slices were narrowed again to 21.600 um (the bank
86.400 x 87.480 um), because the 93.312-um bank would have ended near 50%
against its 54% target. Placement reached 50.1% with WNS +70 ps at SS and no
global-route overflow. Repair had sized one port buffer over its neighbour
(``DPL-0005 Overlap check failed``, ``DPL-0033``); port buffers are now
legalized with the other cells.
