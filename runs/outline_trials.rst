Outline trials at RTL freeze
============================

The die of the first pass was 317.952 x 209.520 um, 1.52 times as wide as tall,
against the specification's aspect of 1.9 to 2.1. The new outline (the plan's
section "Outline at 1.9 to 1, tried") keeps every partition's area at its utilization target
and makes the banks wider and lower: banks of 95.040 x 79.920 um, an index of
134.784 x 170.640 um (126.144 um in revision B), and a die of 349.056 x 183.600
um (1.901 to 1, 64,087 um²). Before anything was routed, each level was placed
on it with the place stage's closing global route as the congestion estimate
(``make ctr_index-a-place`` and so on, 8 threads, on ``88e7f79`` with the trial's
changes uncommitted). Scratch variants ran the same stages from copies of the flow.

Index
-----

The index lost 15 um of height, and with it of the channels between and beside
the table rows that every east-west wire must use (77 um left of 92 um). The
first placement met timing but its estimate overflowed by 886, 864 of it at x 90
to 110 um and y 60 to 110 um, where the middle channel opens to the east tables'
pins and the staging register::

    violation type: Horizontal congestion
        srcs: net:_01207_ ... net:table_rdata\[814\] net:table_rdata\[863\] ...
        comment: capacity:17 usage:18 overflow:1
        bbox = (100.3200, 66.6900) - (100.8900, 67.2600)

Most nets through those gcells were the fetch return ``table_rdata`` (4 x 256
bits into the staging register's fetch mux). Synthesis had mapped that mux
pairing the tables by row (pipelines 0 and 1, 2 and 3), so both west tables'
read data crossed the table block. Two fixes were tried, apart and together:

* The staging register selects by table column before the crossing
  (``fetched_west`` and ``fetched_east`` in the RTL, with a keep attribute).
  Without the attribute, synthesis paired the tables by row again; with it, the
  netlist's first mux stage takes pipelines 0 and 2, and 1 and 3, so 256 bits
  cross from the west pair in place of 512.
* The outer channels shrink from 18.0 to 14.04 um, which widens the middle one
  from 41 to 49 um. The outer channels carry only the descriptors crossing to the
  east pair and the west pipelines' lanes.

.. list-table::
   :header-rows: 1

   * - Index revision A
     - WNS after detailed placement (ps)
     - Utilization
     - Overflow (M2 / M3 / M4 / M5)
   * - Outer channels 18 um
     - +8.1
     - 40.8%
     - 886 (341 / 142 / 373 / 30)
   * - Outer channels 14 um
     - +5.2
     - 40.8%
     - 317 (97 / 33 / 179 / 8)
   * - Column select, outer channels 18 um
     - +1.0
     - 40.7%
     - 128 (36 / 22 / 59 / 11)
   * - Column select, outer channels 14 um (adopted)
     - +7.4
     - 40.7%
     - 0

.. figure:: outline_trial_index.png

   Index revision A on the 1.9-to-1 outline, placed with the fetch selected per
   column and 14-um outer channels (no overflow).

Revision B's index, 8.640 um narrower, overflowed by 836 with neither fix and
by none with both (+1.5 ps, 43.4% at placement). The RTL change passed the
index's and the top's bench runs and the top's mutants, coverage and design
checks (``signoff run --only lock,design,bench,coverage,mutants``).

Bank
----

The bank at 95.040 x 79.920 um placed at 49.8% with +110.7 ps, and its estimate
had no overflow (M2 26.6%, M3 36.8%, M4 18.4%, M5 15.1%). The pin band under
the memories is 12.7 um tall, against 20.3 um before. The read-and-clear data
gathered from the four slices crosses it without overflow, so the band needed
no RTL change.

The bank then went on through its tree (+22.8 ps setup and +15.0 ps hold after
repair) into its route stage. Global routing had no overflow and read -23.9 ps
setup and -26.8 ps hold; repair added 37 slew buffers and 143 hold buffers,
almost all in slice 0. Legalization after that repair moved 1,768 cells of
slice 1 by more than 5 um (up to 31 um), out of the middle of the slice towards
both ends, and the wirelength rose by 26%. The incremental global route that
follows ran for more than 40 minutes, turning off the clock nets' wide-spacing
rules one by one (``GRT-0273``), and the run was stopped. Legalizing the tree's
database alone moved nothing, so the repair's changes set it off, but the cause
in slice 1 was not found.

Top
---

The top was placed on the partitions' placed views (``VIEW_STAGE=4_place``),
with the index's views carrying its final supply pins, and judged on the place
stage's legalized timing and its routing estimate. Top run 14 on the earlier
outline is the baseline: -30.6 ps after legalization, and a few hundred
overflow at the same estimate (run 1 on final views: 229). The new outline
leaves the top 10,700 um² outside the partitions (13,914 before) for the same
4,852 um² of cells, in strips of 4.32 and 8.64 um and channels whose segments
are 10% shorter. Run 14's spine segments (569 and 540 um²) would fill the new
ones to 69% and 65%, so each trial kept the head register and its sequencer
(the head, the skid queue's pointers and copy slots, the credits) at the west
end of the row channel, as the plan's data-flow placement asks.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Trial
     - Placement
     - Result
   * - 1
     - The head group's registers and the logic two levels ahead of them
       guided to the first 60 um of the row channel; the skid queue's slot
       words to the row channel and the strips
     - Global placement diverged (``GPL-0305``): the region held 560 um² of
       cells in 648 um². A second setup, with the head's region west of the
       column channel, stopped at ``GPL-0301``, because the row channel's
       partial blockage counts as fixed area inside a region. Neither placed
       anything, and they are not counted as attempts.
   * - A
     - Registers only: the head group west of the column channel, the slot
       words in the row channel and the strips; the row channel's partial
       blockage east of the column channel only
     - -353.2 ps after repair; legalization stopped (``DPL-0017``) once
       7,036 repair buffers over the partitions had joined the regions
   * - B
     - The head group's registers alone, guided through global placement and
       repair and released before legalization
     - +0.1 ps after repair, -151.4 ps after legalization (cells moved up to
       69 um, wirelength +12%); estimate overflow 34,975 (M2 3,738, M3 4,429,
       M4 5,492, M5 2,357, M6 13,329, M7 5,630)
   * - C
     - The head group with two levels of logic in a cross of 63 um of the row
       channel and 20 um of the spine each side; the slot words in the strips
       and the row channel east of the column channel
     - -394.2 ps after repair; legalization failed (``DPL-0036``)

Trial B is the best. Its worst 200 endpoints are the head's ``want`` loop (109:
a lane sent, the group's last lane, the next group's load, about twelve logic
levels) and the skid copy slots (67), the same classes as run 14, but 120 ps
further out once legalized. Its channel segments held 36% to 51% of their area
at placement (spine 51% and 50%, row channel 36% and 31%, column channel 43%
and 39%), within budget before the tree, with the slot words mostly in the
strips (977 of 1,158 um²). The estimate's overflow lay over the banks (20,466,
the top's nets crossing them on M6 and M7), along the north strip (6,077) and
in the spine (3,946)::

    M6   1155329   371579   32.16%   13 /  1 / 13329
    M7   1179164   373958   31.71%    1 /  9 /  5630

.. figure:: outline_trial_top.png

   Top trial B placed on the 1.9-to-1 outline: the index on the west, the four banks,
   and the top's cells in the 4.32-um and 8.64-um strips and the channels.

What limits the top here is room and routing across the banks. Its 4,852 um²
in 10,700 um² of thin channels and strips need routes between the strips and
the row channel that can only cross the banks on M6 and M7, where the M8
straps' vias already take most of M6. Keeping the head's loop compact (trial
C) pushed its neighbours further and made timing worse.

A fourth trial changed the outline instead, to give the top more room: banks of
98.496 x 77.760 um (53.4%), an index of 139.968 x 166.320 um (41.8%, outer channels
12.96 um) and strips of 8.640 um south and north, a die of 361.152 x 183.600 um
(1.967 to 1, 66,307 um², 12,390 um² outside the partitions). The bank placed at
+117.5 ps with 199 overflow in its 10.6-um pin band, and the index at +4.1 ps with
33. The top, placed as in trial B, read -12.9 ps after repair and -157.2 ps after
legalization (cells moved up to 71 um), with 18,949 overflow in its estimate (trial B: 34,975). More room
halved the overflow but did not shorten the legalized head loop, so room alone does not
explain trial B's miss.

Decision
--------

Three placements of the top on the derived outline and a fourth on a lower-bank
variant missed the adoption bar (setup within 50 ps, no overflow worth the name).
The outline is therefore not adopted, the aspect stays a listed miss with trial B's
figures, and closure goes on from the signed-off outline of top run 14. The index's
column select and channels, and the trials' placement guides, are left out of the
design; they are the starting point if the outline is taken up again, together with
the legalization loss in the head's loop and the top's routes across the banks.

The trials had overwritten the early stages of every level in the build folder. The
bank was rebuilt from its floorplan on the current flow (``cdbe781``: the pin map and
the drop points derived from the outline), and its final database came out
byte-identical to the signed-off bank's (sha256 ``713a852b...``).
