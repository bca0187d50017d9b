Index partition: congestion around the profile tables
=====================================================

Runs: ``make ctr_index-a-place`` (place stage with its closing global route as
a congestion estimate), before and after commit ``bce2652``, which changed the floorplan.

Cause
-----

The first placement (tables in a 2 x 2 block with three equal channels of
about 31 um above, between and below the rows) met timing after detailed
placement (+12 ps) but global routing ended with about 37,000 overflow. Every
overflowing gcell lay in the channels or over the table faces. The tables'
obstructions cover M1 to M4, and M5 is the partition's only other layer and
runs north-south, so every east-west wire has to pass through a channel. The
middle channel carries, besides the descriptors crossing to the east pair,
the staging register's 256-bit write bus to all four tables and the four
256-bit read buses back. Fencing the pipelines to their own columns made it
worse (84,137 overflow, -87 ps). The same run also showed 706 pins
straddling the die edge (``GRT-0036 Pin ... is outside die area``), and the
west and east M4 pins drawn across their layer's direction.

Fix
---

The outer channels were cut to 18 um and the middle one widened to about
56 um. Pins are now 0.3-um wires of their layer's direction inside the die.
The partition also became 185.760 um tall, to put the top's partitions on
rows.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS after detailed placement (ps)
     - Utilization
     - Global-route overflow
     - Wirelength (um)
   * - Equal channels
     - +12.1
     - 41.5%
     - 37,168
     - 605,404
   * - Pipeline fences
     - -86.6
     -
     - 84,137
     - 753,009
   * - Wide middle channel
     - -0.2
     - 41.7%
     - 116 (M2 34, M4 81, M5 1)
     - 515,132

The remaining 116 overflow is to be cleared before detailed routing. The
route stage has not run on the index.
