Integration
===========

The counter pool engine ``ctr_pool`` is a hard block in ASAP7. It holds the
index partition on the west, four copies of the bank partition in a 2 x 2 grid
east of it, and the top's own logic in the channels between them. The chip
sees one die with signal pins on its west, north and south edges, supply pins
on M9, two clocks and two resets. Revision B is the same block with the east
8.640 um of the die given to a neighbour. Ports and registers are specified in
Interface, and the reasons behind the floorplan, the budgets and the grid in
the Plan.

Each partition's timing views are written from its final layout and timed on that
layout's extracted parasitics. On those views, revision A is signed off with top run 16
(``runs/partition_views.rst``). Revision B's top run 4 passes every sign-off check but
the port-register skew at the top's scan ports, 63.7 ps against 50 ps, which stands in
``signoff/pending``; revision B is therefore not signed off. Release 1.0
(``runs/release.rst``) signed off both revisions, with top run 15 and top B run 3, on
views timed on placement estimates. The figures below name the run that gave
them. The die's aspect of
1.52 to 1 misses the specification's 1.9 to 2.1; an outline of 1.9 to 1 was
tried and not adopted, and the run records give the trials.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Die (um)
     - 317.952 x 209.520
     - 309.312 x 209.520
   * - Area (um²)
     - 66,617
     - 64,807
   * - Width to height
     - 1.518
     - 1.476
   * - ``u_index`` at (1.728, 10.800) (um)
     - 120.960 x 185.760
     - 112.320 x 185.760
   * - West bank column at x (um)
     - 133.056
     - 124.416
   * - East bank column at x (um)
     - 229.824
     - 221.184

The banks are 86.400 x 87.480 um in both revisions. ``u_bank0`` (north-west)
and ``u_bank1`` (north-east) are placed at y 109.080 um, and ``u_bank2`` and
``u_bank3`` are placed mirrored (MX) at y 10.800 um. The die has margins of
1.728 um on the west and east and strips of 10.800 um on the south and
12.960 um on the north. The core of the top is the whole die less one row (0.270 um) at
the south and north edges.

The top routes signals on M1 to M7 and carries power on M8 and M9 over the
whole die. The chip must not route across the block.

Pins
----

Both revisions use one pin map, the committed table
``flow/ctr_pool/pin_map.csv``, which gives every pin's edge, rank, layer and
centre. Each pin is a wire of its layer's width that runs 0.3 um in from the
die edge. The chip reaches the west pins on M4 and the north and south pins on
M5.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 42

   * - Edge
     - Pins
     - Layer
     - Where
   * - West
     - ``pipe0_*`` to ``pipe3_*`` (344)
     - M4
     - A stripe of 46.440 um for each pipeline beside the index, pipeline 0
       in the north (y 150.120 to 196.560 um) and pipeline 3 in the south
       (y 10.800 to 57.240 um). In each stripe the pins run north to south as
       ``valid``, ``ready``, ``prof[5:0]``, ``len[13:0]``, ``meta[63:0]``.
   * - North
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``,
       ``test_mode``, ``scan_in[12:0]``, ``scan_out[12:0]`` (32)
     - M5
     - Within x 10 to 90 um, clear of the top's M5 straps
   * - South
     - APB: ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
       ``pwdata[31:0]``, ``pstrb[3:0]``, ``pprot[2:0]``, ``prdata[31:0]``,
       ``pready``, ``pslverr`` (88)
     - M5
     - Within x 10 to 90 um, clear of the top's M5 straps
   * - East
     - none
     -
     -

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Port
     - Clock or minimum length
     - Notes
   * - ``clk``
     - 1.000 ns in functional mode, 10 ns in scan shift
     - Core clock
   * - ``pclk``
     - 10 ns
     - APB clock, asynchronous to ``clk``
   * - ``rst_n``
     - low for at least 16 ``clk`` cycles
     - Asserted asynchronously, released through a two-stage synchronizer
   * - ``presetn``
     - low for at least 4 ``pclk`` cycles
     - As ``rst_n``, in the ``pclk`` domain
   * - ``scan_en``, ``test_mode``
     - static
     - Both 0 in functional mode and both 1 in scan shift (100 MHz on both
       clocks)

Both clocks must run while their resets are low, because the datapath
registers use synchronous reset. The resets need no timing relation to either
clock, and a reset of one domain leaves the other running (Interface, section
"Resets and the APB handshake"). The 13 scan chains are assigned to the levels
as given in Interface, section "Clocks and resets". In top run 14 they held
15,248 flops.

The top builds its own clock trees. In top run 14 the mean arrival of ``clk``
at the top's registers was 439 ps at SS, 327 ps at TT and 264 ps at FF, and of
``pclk`` 296, 228 and 191 ps. The port budgets below count from that mean
arrival, not from the clock pin. Registers of the chip that face the block
should therefore be clocked about that much after the clock reaches the
block's pin.

Port timing
-----------

Each budget is the part of the cycle left to the chip, as input delay for an
input and output delay for an output. The minimum delay is 0 at all ports,
which means the chip must hold its inputs until the mean clock arrival inside
the block.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 38

   * - Ports
     - Mode
     - Clock
     - Outside the block
   * - ``pipeN_valid``, ``pipeN_meta``, ``pipeN_len``, ``pipeN_prof``,
       ``pipeN_ready``
     - func
     - ``clk``
     - 650 ps of 1.000 ns
   * - APB inputs and outputs
     - func
     - ``pclk``
     - 4.5 ns of 10 ns
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - func
     - ``clk``
     - 300 ps
   * - ``scan_in[12]``, ``scan_out[12]``
     - func
     - ``pclk``
     - 4.5 ns
   * - All ports
     - shift
     - both, 10 ns
     - 4.0 ns
   * - ``rst_n``, ``presetn``
     - func
     - none
     - asynchronous, no budget

The block was timed with these assumptions at its ports:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Driver of every input, clocks included
     - ``BUFx2_ASAP7_75t_R``
   * - Load on every output
     - 10 fF
   * - Clock uncertainty, both clocks and modes
     - 30 ps setup, 8 ps hold
   * - On-chip variation
     - 5% early and late on cells and wires, 10% on the memories, whose
       models are typical only
   * - Corners
     - SS (0.63 V, 100 C), TT and FF, all on the kit's one nominal RC
       extraction

The pipeline inputs are registered at the west edge and ``pipeN_ready`` comes
straight from a register, which leaves 350 ps of the cycle inside the block.
A chip driver weaker than ``BUFx2`` or an output load above 10 fF takes its
extra delay out of the chip's budget.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS. The chip's bumps land
on the straps at x = 10 + 40k um (VSS) and x = 30 + 40k um (VDD), in rows at
y 16, 56, 96, 136 and 176 um. Straps east of x 300 um carry no bump, which
gives both revisions the same bumps. Sign-off feeds each bump as four points
4 um apart along its strap, and the drop figures hold only for that feed.

Inside the block, M8 straps 1 um wide alternate VSS and VDD every 2.457 um and
drop onto the partitions' M5 supply pins every 4.914 um per net. The
partitions' own grids end at those M5 straps.

The current below is for the bench's workload (conflict-free traffic on all
four pipelines at full rate) at TT and 0.70 V, in top run 14. Each partition
counts with the power of its own run. Most of it is drawn by the memories,
whose power comes from their typical-only models. The power, current and drop
figures below are therefore estimates. Glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Current (mA)
     - Run
   * - Each bank (memories 53.7 mW)
     - 56.5
     - 80.7
     - bank sign-off, ``b783d89``
   * - Index, revision A (memories 19.3 mW)
     - 24.0
     - 34.2
     - index run 13
   * - Top's own cells
     - 7.4
     - 10.6
     - top run 14
   * - Block
     - 257.3
     - 367.6
     - top run 14

The bank's figure is from the top bench's workload. Since release 1.0's first
release run, the bank's own sign-off takes its activity from its own bench's
random run, which sends at full rate wherever a credit allows, and reads 57.9 mW
(``runs/release.rst``).

The static drop limit is 3% per net in all, of which the top may use 2.2% and
a partition 0.8% in its own run. Top run 14 read 1.30% on VDD and 0.98% on VSS
from the bumps, the bank (``b783d89``) 0.65% and 0.53%, and the index (run 13)
0.21% and 0.30%. Added at each partition position in top run 14, the worst
sum was 1.87% on VDD at ``u_bank1``.

Revision B
----------

The RTL, the bank layout and the pin map are the same in both revisions.
Revision B gives up a strip of 8.640 um along the whole east edge. The index
loses that width and the banks move west by it, a whole step on the site and
track grids. The north and south pins lie within the west 100 um and stay
where revision A has them.

Revision B's sign-off compares its final layout with revision A's and fails if
any pin's shape, edge or order differs. The outline is not compared, because
the dies differ in width. Revision A's sign-off makes no such comparison.

Inside the index, the profile tables stand one M5 strap pitch (5.184 um) west of
the narrower outline's centre, so that they keep revision A's place between the
index's supply straps; centred, the east tables' read-data pins stood 1.26 um from
a strap pair, and the router could not finish there. Revision B's index (run 3)
is signed off: setup +5.3 ps, hold +3.1 ps, port-register skew 31.2 ps against
50 ps, clock slew 54.2 ps at TT, IR drop 0.25% (VDD) and 0.29% (VSS),
utilization 46.7%. Its ports have revision A's budgets, and its timing views
are its own.

Revision B's top is run 4 (``runs/partition_views.rst``): setup +0.6 ps, hold +5.8 ps,
clock slew 49.0 ps at TT, IR drop 1.11% (VDD) and 1.00% (VSS). Its port-register skew
at the top's scan ports is 63.7 ps at SS against 50 ps, so it is not signed off.
Its route stage lays a one-pitch M3 routing obstruction along the west and east edges
of each bank, because runs 1 and 2 had routed vias on the last M3 track beside
``u_bank1``, whose M2 enclosures stood 13 nm from the bank's M2 obstruction. Revision
A's top has no such guard.

What was not checked
--------------------

- ``make handoff-readback`` times each level of a hand-off alone, from the
  hand-off's own files (``runs/handoff.rst``), and compares only each level's
  worst setup and hold slack with the sign-off figures, not path by path.
- RC corners: every extraction in the flow and the hand-off uses the kit's one
  set of extraction rules with one model. No minimum or maximum RC corner was
  extracted or timed.
- ``make handoff`` writes the block's abstract, timing models, netlist,
  parasitics and constraints, but no timing run spans the chip and the block.
  The chip's timing at the block rests on the budgets and assumptions above.
- The drop is static. Dynamic drop and electromigration were not checked, and
  ASAP7's technology LEF gives no current limits.
- DRC ran on 135 of the die's 672 windows in top run 14. Its 68,011 markers
  in 17 rules that stock blocks also break were not judged. ASAP7 has no LVS
  deck, and LVS traced the metal and vias to the pins of the cells and
  partitions without extracting devices. The kit has no antenna rules.
- Scan was checked by shifting a pattern through each chain in simulation.
  No test patterns or fault coverage exist.
- Both tops' floorplan checks fail on the spine between ``u_bank0`` and the index,
  which holds 60.5% (top run 16) and 60.6% (top B run 4) of its area in cells against
  60%.
- No hand-off was built from top B run 4, which is not signed off. Revision A's
  hand-off was built from top run 16 (``runs/handoff.rst``).
