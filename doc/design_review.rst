Design review
=============

The plan was reviewed before design work by working concrete cases through it,
and reviewed again after its first fixes. Each row below is a case that failed
against the plan as it then stood, with the fix that the plan now carries and
the run that covers it. Rows R1 to R8 and m1 to m5 come from the first review,
S1 to S3 from the second, and O1 to O5 from the review of the outline at RTL
freeze. Bench runs are named by their plusargs and
pass on the RTL (see the run records, first bench pass).

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1. A profile rewrite is not atomic. The table has no write mask and a
       slot spans two APB words, so moving a slot from base 0, limit 127 to
       base 1,024, limit 1,151 leaves it half written for many descriptors,
       which drop their updates or count into another profile's counters.
     - serious
     - A 256-bit staging register in the index, filled a word at a time and
       committed whole in one lookup slot. A fetch reads an entry back the
       same way.
     - Bench run ``test=commit`` (passes)
   * - R2. The skid entry has no merge count. A 1,500-byte packet with two
       slots on counter 100 adds 1,500 bytes and 1 packet instead of 3,000
       and 2.
     - serious
     - A 2-bit count per lane, so the entry grows to 280 bits, and the
       increments are formed as count x length and count after the queue.
     - Bench run ``test=merge_drop`` (passes)
   * - R3. A lane is lost when its sub-bank has no credit. A conflict-free
       group with a lane on a sub-bank that a read-and-clear has just taken
       leaves the head without sending that lane.
     - serious
     - A sent bit per lane. The lowest unsent lane on each sub-bank with a
       credit is sent each cycle, and the group and its release leave only
       when every lane is sent.
     - Bench runs ``test=read_clear`` and ``test=conflicts`` (pass)
   * - R4. ``ready`` and ``pready`` stay high into a reset, so transfers
       complete in the first edges after the reset falls into logic that is
       already in reset.
     - serious
     - Both take their reset one stage ahead of the logic behind them.
     - Bench runs ``test=core_reset`` and ``test=apb_reset`` (pass; ``ready``
       falls at the second edge after ``rst_n``, as Interface states)
   * - R5. A core reset corrupts an APB command in flight. A read-and-clear
       that has already zeroed counter 37 loses its held result and returns
       zeros with OKAY, and a profile write answered with an error can still
       take effect after the sweep.
     - serious
     - The ``clk``-side endpoint alone decides completion and is reset only
       by ``presetn``. An interrupted command completes with ``pslverr``, and
       a finished result is held until APB has read it.
     - Bench runs ``test=core_reset``, ``test=apb_reset`` and
       ``test=both_resets``, in each handshake phase at several clock offsets
       (pass)
   * - R6. Out-of-range indices wrap into the pool. Base 100, limit 200 and a
       field of 2,148 count into counter 200, and with ``SUBBANKS`` = 3 and
       limit 1,600, index 1,550 counts into counter 14.
     - serious
     - The 32-bit sum is checked against the limit and 512 x ``SUBBANKS``
       before it is cut to 11 bits. A read-and-clear outside the pool
       completes with ``pslverr``.
     - Bench runs ``test=merge_drop`` and ``test=read_clear`` (pass). The
       ``SUBBANKS`` = 3 case does not apply, since first synthesis kept 4.
   * - R7. The skid storage does not fit where the spine meets the row
       channel. That crossing is 144 um², against about 2,500 um² that the
       storage, its read mux and the sequencer need at 60%, and the stock tap
       step leaves the 12-um channel rows without taps.
     - serious
     - At most 60% per channel segment. The skid storage goes in the row
       channel west of the column channel and in the column channel, the
       head and sequencer at the junction, and taps in every channel row by
       script.
     - ``scripts/check_floorplan.tcl`` (segment budgets) and the early tap
       check on the top's placement
   * - R8. The index's lane stage does not fit a cycle. Field select, mask,
       shift, add and limit check are 17 to 18 levels, and with the 110 to
       140 um route from the west tables the stage needs about 1,000 ps.
     - serious
     - The field is selected and masked in the slot stage (about 650 ps),
       which leaves about 750 ps in the lane stage. The slot register shrinks
       from 320 to 172 bits.
     - Placed timing of ``ctr_index-a`` at SS (met after detailed placement;
       see the run table)
   * - m1. The credit loops have no slack. The sub-bank loop is four cycles
       against four queue entries, and the group loop nine to ten cycles
       against ten groups.
     - minor
     - Six-entry update queues, twelve group credits, and both loops derived
       cycle by cycle in the plan.
     - Bench run ``test=workload`` (100% of the peak) and ``test=conflicts``
       (no gap in ``ready`` under conflict-free traffic)
   * - m2. The 10-cycle latency holds only from an empty skid queue. After one
       conflict under sustained traffic, a backlog never drains.
     - minor
     - First stated for an empty queue only, then replaced by the stall
       payback of S1.
     - ``scripts/latency/run.sh`` (10 cycles from an empty queue and after a
       repaid conflict)
   * - m3. Part of the IR drop is counted at neither level. With straps
       dropping every 40 um, about 1.4% along the partitions' M5 straps falls
       between the two runs.
     - minor
     - M8 straps at most 10 um apart over the partitions, each partition's
       run fed at the top's drop points, and a script that adds the levels'
       drops.
     - ``scripts/ir_sum/run.sh`` (the summed drop at every partition
       position; passes on top run 14, worst 1.87% on VDD at bank 1)
   * - m4. Revision B's shift is off the routing grid. 7.4 um is 154.17 M5
       pitches.
     - minor
     - Shift on the M3, M5 and M7 tracks (7.488 um at first, now 8.640 um, see
       S3).
     - ``scripts/check_floorplan.tcl`` (origins on the track grid; pass on
       top B run 4), and the routing, DRC and LVS checks of ``ctr_pool-b``
       (pass in top B run 4's sign-off run)
   * - m5. The port buffers have no room. The 344 pipeline ports need their
       buffers in the 2-um margin between the die edge and the index.
     - minor
     - The top's core is the whole die, the partitions have no row halo
       towards the die edge, and the port buffers are placed beside their
       pins by script.
     - Port buffers placed by ``flow/port_buffers.tcl``; electrical checks of
       ``ctr_pool-a`` (pass in top run 14's sign-off run)
   * - S1. A skid backlog is permanent. After one conflict under full-rate
       traffic the queue never drains, and every later descriptor is written
       13 cycles after it transferred, past the limit of 11.
     - serious
     - Stall payback. Each cycle the head keeps a group pulses
       ``credit_stall``, and the index closes the input for one cycle per
       pulse.
     - Bench run ``test=conflicts`` (stall cost and payback exact), and
       ``scripts/latency/run.sh`` after a conflict and a read-and-clear
       (10 and 11 cycles)
   * - S2. The top's IR-drop run carries no partition current, so it passes
       on the top's own cells alone.
     - serious
     - Each partition instance is loaded with its own run's workload power,
       memories included, at its M5 supply connections, and the check fails
       if either partition's power is missing or zero.
     - The top's power run and ``scripts/ir_sum/run.sh``, which fails on a
       missing or zero partition power (top run 16: worst 1.90%; top B run 4:
       1.70%)
   * - S3. Revision B's shift is off the 0.054-um site grid. 7.488 um is
       138.67 sites and puts every bank gate 36 nm off the die's gate grid.
     - serious
     - Shift of 8.640 um (15 x 0.576 um, 160 sites), on every grid and at
       least 2% of the width.
     - ``scripts/check_floorplan.tcl`` (origins on the site grid; pass on
       top B run 4)
   * - O1. The top loses room on a 1.9-to-1 outline. Beside a 79.92-um bank a
       spine segment is 829 um², so run 14's 569 and 540 um² of spine cells
       read 69% and 65% against 60%, and the top keeps about 10,700 of its
       13,914 um² outside the partitions.
     - serious
     - The head register and its sequencer go to the west end of the row
       channel and the outline is adopted only after the top's placement and
       routing estimate show every segment within budget and setup within
       50 ps. Three placements of that kind missed (best -151.4 ps after
       legalization and 34,975 overflow), so the outline was not adopted and
       the aspect stays a listed miss.
     - Outline trials record, top; ``scripts/check_floorplan.tcl``
       (``outline/aspect`` fails at 1.518 to 1 on top run 14)
   * - O2. The index loses a fifth of its east-west routing height at
       170.64 um, and every east-west wire must cross between the table rows.
     - serious
     - Proven first at both revisions' widths. The fetch return selected per
       table column before it crosses (an RTL change, with the congestion
       report as its reason) and outer channels of 14 um took the routing
       estimate from 886 overflow to none. Both stay out of the design while
       the outline is not adopted.
     - Outline trials record, index (revision A 0 overflow and +7.4 ps,
       revision B 0 and +1.5 ps at placement)
   * - O3. The bank's pin band falls from 19.7 to about 10 um, and it is the
       only east-west path between slices.
     - minor
     - The bank's routing estimate is read before its database is frozen. At
       95.040 x 79.920 um it had no overflow, so the read-and-clear data
       needed no change. Its route stage then stopped converging after hold
       repair, when legalization emptied the middle of one slice.
     - Outline trials record, bank
   * - O4. The plan's sizing arithmetic was loose (54.35% for a 96.768 x
       77.760 bank).
     - minor
     - The trial outline was derived from the first pass's final cell areas
       (bank 53.9%, index 42.3%).
     - Outline trials record; the floorplan check's utilization figures
   * - O5. Wires to the far banks grow, and scan from the north pins to banks 1
       and 3 reaches about 290 um.
     - minor
     - The scan pins of the east banks' chains at the east end of the north
       window, and the paths to the east banks read in the top's trial. Not
       reached, since no trial placement passed its own loop.
     - Outline trials record, top (not read)
