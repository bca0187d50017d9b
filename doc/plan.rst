Plan
====

The counter pool engine counts bytes and packets for four ingress pipelines.
Each pipeline hands over one descriptor per cycle. The index partition looks up
the descriptor's profile in that pipeline's own table and turns it into as
many as four counter updates, so the four pipelines give up to 16 updates per
cycle. The top merges updates that one packet makes to the same counter, queues
the four descriptors of a cycle as one group, and sends each update through a
crossbar to one of 16 sub-banks in four bank partitions. Each sub-bank holds
128 counter pairs (64-bit bytes, 64-bit packets) in two memories and adds the
increment in a read-add-write pipeline that forwards its own recent results.
Software reads and clears counters and writes profiles over APB.

Ports, registers and what software sees are specified in Interface, and are
not repeated here. Figures that rest on the typical-only abstract views of the
memories (their timing, area and power) are estimates, and so are the cell
counts until the first synthesis, whose figures are kept in the run records.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cells at synthesis
     - Memories
   * - ``ctr_pool`` (top)
     - one
     - 20,767 own
     - none
   * - ``ctr_index``
     - ``u_index``
     - 22,776
     - 4 x ``fakeram7_64x256`` (profile tables, single port)
   * - ``ctr_bank``
     - ``u_bank0`` to ``u_bank3``
     - 9,064 each
     - 8 x ``fakeregfile_128x64`` (counters, 1R1W)

This gives 4 x 9,064 + 22,776 + 20,767 = 79,799 cells (52,607 unique) and 36
memories, before placement, clock tree and hold repair. The bank is hardened
once and placed four times.

The number of sub-banks per bank, ``SUBBANKS`` in ``ctr_pkg``, may be 2, 3 or
4. It is set at first synthesis to the legal value whose total placed cell
count comes nearest 111,000, and on a tie we take the larger value, because it
gives the higher peak rate. The peak is 4 x ``SUBBANKS`` updates per cycle.
With 4, the largest legal value, the total is 79,799 cells, and a smaller value
removes sub-banks and narrows the top's crossbar, so it only moves the total
further below. ``SUBBANKS`` is therefore 4. The bank came out at half the cells
first estimated, because its counters live in the memories, and no logic is
added to make up the difference.

Pipeline
--------

A descriptor transfers at edge 0. Its updates are written into the counter
memories at edge 10, one cycle inside the limit of 11 that the pipelines'
drain handshake counts on. This holds when the group meets no conflict and the
top's queue is empty, and the stall payback described below makes it hold
again after any stall has been repaid.

.. list-table::
   :header-rows: 1
   :widths: 6 8 50 10 26

   * - Edge
     - Level
     - Register loaded
     - Bits
     - Placed
   * - 0
     - index
     - Input register (valid, meta, len, prof)
     - 4 x 85
     - at the west pins
   * - 1
     - index
     - Profile table captures ``prof`` as its address
     - 4 x 6
     - table pins
   * - 2
     - index
     - Slot register: per slot, the field selected and masked from the table
       output, with enable, shift, base and limit
     - 4 x 172
     - beside each table
   * - 3
     - index
     - Lane register: per lane valid, 11-bit index and drop, per pipeline the
       length
     - 265
     - at the east edge
   * - 4
     - top
     - Merge register: per lane valid, index and count, per pipeline the
       length
     - 280
     - spine, beside each stripe
   * - 5
     - top
     - Head register (the group being sent, with a sent bit per lane) or a
       skid entry
     - 296 or 280
     - junction, or the skid segments
   * - 6
     - top
     - Crossbar register: per sub-bank valid, entry, bytes and packets
     - 16 x 27
     - row channel, beside the bank
   * - 7
     - bank
     - Bank input register, the tail of the update queue
     - 4 x 27
     - at the bank pins
   * - 8
     - bank
     - Counter memories capture the read address
     - 4 x 7
     - memory pins
   * - 9
     - bank
     - Sum register: the old value or a forwarded one, plus the increment
     - 4 x 135
     - beside the memories
   * - 10
     - bank
     - Counter memories capture the write
     - 4 x 135
     - memory pins

The slot register holds 43 bits per slot (enable 1, field 16, shift 4, base
11, limit 11), so 172 per pipeline. Selecting and masking the field straight
after the table leaves the lane stage with the shift, the add, the two checks
and the route to the east edge. At SS with LVT cells we estimate about 650 ps
for the slot stage, which starts at the table's typical-only output, and about
750 ps for the lane stage. The latter includes the route of up to 140 um that
the west tables' slots take round the table block. These two stages and the
sub-bank's forwarding loop are the tightest paths in the design.

Index and drop rule
~~~~~~~~~~~~~~~~~~~

The slot layout and the field extraction are given in Interface, section
"Profiles". The field is ``meta`` shifted right by ``offset`` and masked to
``width`` bits (16 at most), and the index is ``base + (field << shift)``.
Because the field has up to 16 bits and the shift is up to 15, the sum needs
32 bits, and it is formed and checked at that width. An enabled slot is
dropped when the 32-bit sum is above ``limit`` or at or above the pool size of
512 x ``SUBBANKS``. Only an update that passes both checks is cut to its
11-bit index. For example:

* Base 100, limit 200 and a field of 2,148 with no shift give 2,248, which is
  dropped. Cut to 11 bits first, it would read 200 and count into counter 200.
* With ``SUBBANKS`` = 3 and limit 1,600, index 1,550 is at or above the pool
  size of 1,536 and is dropped, instead of wrapping onto counter 14.

The index is split into a sub-bank and an entry. Sub-bank ``s`` is local
sub-bank ``s mod SUBBANKS`` of bank ``s div SUBBANKS``.

.. list-table::
   :header-rows: 1

   * - ``SUBBANKS``
     - Sub-banks
     - Pool
     - Sub-bank
     - Entry (7 bits)
   * - 2
     - 8
     - 1,024
     - index mod 8
     - index div 8
   * - 3
     - 12
     - 1,536
     - index mod 12
     - index div 12
   * - 4
     - 16
     - 2,048
     - index mod 16
     - index div 16

With 2 or 4 the split is wiring. With 3 it is a constant division by 12, which
the top does where it decodes the sub-banks of a group. Merging compares whole
indices, so it does not depend on the split. The largest entry is 127 in every
case (1,535 div 12 = 127).

The lane register carries each lane's drop bit, and the top adds the drops of
each pipeline (0 to 4 per cycle) to its ``DROP`` register. A dropped lane is
not valid and takes no part in merging or scheduling.

Merging
~~~~~~~

Within one descriptor, valid lanes with the same index are merged into the
lowest-numbered of them, which gets a count of 1 to 4, and the others are
cleared. The count is kept as count - 1 in 2 bits. After the queue, the
crossbar stage forms the increments as count x length bytes and count packets,
so merging never changes a counter's final value. For example, a 1,500-byte
packet whose slots 0 and 2 both reach counter 100 sends one update of 3,000
bytes and 2 packets. The byte increment fits 16 bits, since 4 x 16,383 is
65,532.

A skid entry holds a whole group: per lane valid, index and count, and the
four lengths, which is 16 x (1 + 11 + 2) + 4 x 14 = 280 bits. Merging is done
per descriptor only. Updates of different descriptors to one counter stay
separate and are sent one per cycle like any other conflict.

Group scheduler
~~~~~~~~~~~~~~~

The head register holds one group and a sent bit per lane. In each cycle, for
each sub-bank that has a credit and is not taken by a read-and-clear, the
lowest-numbered valid lane on that sub-bank that is not yet sent is sent, and
its sent bit is set. The group leaves the head when every valid lane is sent,
and the next group is loaded at the same edge, from the skid queue if it holds
one and otherwise straight from the merge register. A conflict-free group
takes one cycle, and each extra update on one sub-bank takes one more. For
example, a group with lanes 0, 5 and 9 on sub-bank 3 and its other lanes on
distinct sub-banks stays at the head for three cycles.

A group in which every slot of every descriptor was disabled or dropped has no
update to send. The
top releases its credit from the merge stage without queueing it, so in one
cycle the top can release that group and the one leaving the head, which is
why ``credit_release`` counts up to 2.

Credit loops
------------

Group credits
~~~~~~~~~~~~~

The index holds a counter that starts at 12. Every cycle with ``ready`` high
(the group open) takes one credit. A cycle in which nothing transferred
returns its credit inside the index two edges later. A group that did transfer
returns it through the top as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - The group transfers and takes a credit
   * - 3 to 5
     - Lane register, merge register, head register
   * - 6
     - Every lane is sent, the group leaves the head and the top's release
       register is set
   * - 7
     - The index's pin register holds ``credit_release``
   * - 8
     - The counter takes the release and the ``ready`` register is high again
   * - 9
     - The credit is used by the next group

The loop is nine cycles, so nine credits sustain one group per cycle and
twelve leave three groups of slack. Twelve credits bound the groups between
the input register and their release to twelve, and one of them is at the
head, so the skid queue never holds more than eleven groups. It has twelve
entries.

Sub-bank credits
~~~~~~~~~~~~~~~~

The top holds six credits per sub-bank, and each bank's update queue holds six
updates.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 6
     - The update is sent (crossbar register) and takes a credit
   * - 7
     - Bank input register, the queue's tail
   * - 8
     - The update leaves the queue into the read, and the bank's credit
       register pulses
   * - 9
     - The top's pin register holds ``upd_credit``
   * - 10
     - The credit is counted and used by the next send

The loop is four cycles against six credits. The bank serves one operation
per sub-bank per cycle and the top sends at most one, so in traffic the queue
holds only the update passing through it, and a sub-bank never runs out of
credits. Only the clear sweep keeps the read-add-write slot from the queue, and
no traffic is admitted then. The scheduler still checks the credit, and a lane
without one waits at the head.

Stall payback
~~~~~~~~~~~~~

Each cycle in which the head keeps its group for another cycle is a stall. The
cause can be a conflict, a sub-bank without a credit, or a read-and-clear that
takes the sub-bank's send slot. For each stall the top sends one
``credit_stall`` pulse from a register, and the index closes the group (all
four ``ready`` low) for one cycle per pulse.

Without this, a stall under full-rate traffic would leave a backlog that never
drains. Take a group with four updates on one sub-bank. It stays at the head
for four cycles, so three groups pile up in the skid queue. The twelve credits
cover a loop of nine plus those three, so the input keeps its full rate, the
queue never empties, and every later descriptor would be written 13 cycles
after it transferred, past the limit.

The index holds ``ready`` low in the cycle after each pulse reaches its pin
register. If that cycle is already closed for lack of credits, it repays the
stall just the same, because either kind of closed cycle lets the queue drain
by one group. Pulses come at most one per cycle, so each one has a cycle of
its own. The example below has conflict-free groups ``Gk`` accepted at every
edge ``k`` after the conflicting group ``G0``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Head after the edge
     - Skid queue after the edge
     - ``credit_stall`` set
     - Transfer at the edge
   * - 5
     - G0
     - empty
     - no
     - G5
   * - 6
     - G0 (one lane sent)
     - G1
     - yes
     - G6
   * - 7
     - G0 (two sent)
     - G1, G2
     - yes
     - G7
   * - 8
     - G0 (three sent)
     - G1 to G3
     - yes
     - G8
   * - 9
     - G1 (G0 has left)
     - G2 to G4
     - no
     - none (payback)
   * - 10
     - G2
     - G3 to G5
     - no
     - none (payback)
   * - 11
     - G3
     - G4 to G6
     - no
     - none (payback)
   * - 12
     - G4
     - G5 to G7
     - no
     - G12
   * - 13
     - G5
     - G6 to G8
     - no
     - G13
   * - 14
     - G6
     - G7, G8
     - no
     - G14
   * - 15
     - G7
     - G8
     - no
     - G15
   * - 16
     - G8
     - empty
     - no
     - G16
   * - 17
     - G12
     - empty
     - no
     - G17

The pulses set at edges 6 to 8 reach the index's pin register at 7 to 9, and
``ready`` is low in the cycles ending at edges 9 to 11. Groups G1 to G8 are
written 13 cycles after they transferred. G12 finds the queue empty and is
written at edge 22, 10 cycles after it transferred. So every stall is repaid
by one idle input cycle, the queue empties again, and the 10-cycle latency
holds for conflict-free traffic once the stalls before it are repaid. The
throughput cost is the stall itself and nothing more.

A read-and-clear takes its sub-bank's send slot in the top, so the bank uses
its read-add-write slot for the command in the cycle in which it would have
taken an update. It therefore cannot leave a standing entry in the bank's
update queue. If the head had a lane waiting for that sub-bank, the lane waits
one cycle and that cycle is a stall like any other.

Read-add-write
--------------

Each sub-bank runs one operation per cycle. At edge 8 the entry at the head of
the queue is captured as the memories' read address, and a read register
holds the entry and the increments. At edge 9 the sum register loads the old
value plus the increment. At edge 10 the memories capture the write from the
sum register, and a write register keeps a copy of that word and its entry.

An update that reads an entry written one or two operations before it would
see a stale word. The memory returns the old word when it is read at the same
edge that writes the same address. So the old value is chosen, newest first,
from:

#. the sum register, if it holds the same entry (the previous operation, not
   yet written),
#. the write register, if it holds the same entry (the one before, written at
   the same edge as this read),
#. the memory's read data.

Updates to one counter in consecutive cycles all count. The loop from the sum
register through the entry compare, the forwarding mux and the 64-bit adder
back to the sum register must close in one cycle beside the memories.

A read-and-clear is a read-add-write that writes zero. It reads the pair with
the same forwarding, puts zero in the sum register, so a later update of that
entry forwards zero, and hands the old values to the bank's result registers,
which ``rc_done`` marks.
It takes the read-add-write slot ahead of the queue. The queue is empty when
it arrives (see Sub-bank credits), so it follows every update that reached the
bank before it.

After a core reset every sub-bank writes zero to its 128 entries, one per
cycle (128 cycles), and the index writes zero to the 64 entries of its four
tables (64 cycles). ``ready`` stays low until both sweeps have ended, which the
index learns from its own sweep and from ``credit_open``.

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``clk``
     - 1.000 ns in ``func``, 10 ns in ``shift``
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - Scan shift
     - 100 MHz, both clocks
   * - Clock uncertainty
     - 30 ps setup, 8 ps hold
   * - Setup corner
     - SS, 0.63 V, 100 C, 5% OCV
   * - Hold corners
     - SS and FF, 5% OCV
   * - SLVT cells
     - at most 35% of cells
   * - Modes
     - ``func`` (``scan_en`` and ``test_mode`` 0) and ``shift`` (both 1)

Port budgets are split between the logic outside a level and inside it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Levels
     - Outside
     - Inside
   * - ``pipeN_valid``, ``pipeN_meta``, ``pipeN_len``, ``pipeN_prof``
     - top
     - 650 ps
     - 350 ps
   * - ``pipeN_valid``, ``pipeN_meta``, ``pipeN_len``, ``pipeN_prof``
     - index
     - 730 ps (the top's 650 ps, and its port buffers and wires)
     - 270 ps
   * - ``pipeN_ready``
     - top and index
     - 650 ps
     - 350 ps
   * - APB, in and out
     - top
     - 4.5 ns
     - 5.5 ns
   * - Other partition ports
     - index and bank
     - 650 ps (the top's wire and logic)
     - 350 ps
   * - ``scan_in`` and ``scan_out`` bits 11:0 in ``func``
     - top
     - 300 ps
     - 700 ps (the top's wire and the partition's 350 ps)
   * - Every port in ``shift``
     - every level
     - 4.0 ns
     - 6.0 ns

The top's core scan ports mostly run straight into a partition's chain, which
takes its own 350 ps, so the world outside the top keeps 300 ps in ``func``
and the wire across the die gets the rest. Scan shift itself is timed in
``shift``.

The pipelines' last stages sit across the die, which leaves 350 ps at the west
pins. The first flops therefore sit at the pins (edge 0) and ``ready`` leaves a
register. The index's ``pipe*`` ports are budgeted from the top's, because they
abut the top's west pins through the 1.728-um margin: the top's port buffers in
that margin and their wires take the difference between the two input budgets,
and the flat timing run checks the sum.
Every partition port is registered within 20 um of its pin, so 350 ps inside
is a short wire and one flop.

Signals between ``clk`` and ``pclk`` pass only through ``ctr_sync`` in a
four-phase handshake, with the command and the result held stable while the
request or acknowledge crosses. Those paths carry a maximum delay of 1.0 ns in
each direction and no hold check. The held data settles within 1.0 ns, which
is before the request can have passed the second stage of its synchronizer,
so the receiving side never samples it while it changes.

Clock trees
~~~~~~~~~~~

Each level builds its own tree. In a partition the memories leave the clock
net while the tree is built, and are then fed by two buffers of their own from
the register tree one level above its leaves, so that they are clocked about
when the registers are. Left on the net, the tree builder gives them a macro
tree of their own, clocked well apart from the registers.

At the top the partitions leave the clock net in the same way. Each is then
fed straight from the clock pin, with a buffer at either end of the wire, and
a chain of buffers (about 24 ps each at SS) brings its registers, that is the
pin's arrival plus the insertion delay that its timing view gives, to the mean
arrival of the top's own registers, where the pin's arrival leaves room for it.
Each timing view is written from the partition's final layout and timed on that
layout's extracted parasitics. On the first top tree, with the
partitions left on the net, the builder padded the register tree with 900 ps
of buffers to match them.

The top's clock gates each clock about 250 registers spread over the spine,
the margins and the west bank column. With one gate each, the tree builder
clocked a gate near the root, about 380 ps before its registers, and the
gate's enable lost that much of its cycle. Before the tree is built, a gate
with more than 64 registers is therefore split into copies, one for each group
of about 32 neighbouring registers (k-means on their locations), each placed
beside its group. The copies share the gate's clock, enable and test enable,
so the logic is that of the RTL.

A group can still hold a register far from the rest: on the top's run 13 one
register of the head's data gate sat alone in the column channel, 50 um from
the nearest register of its group, and the tree's leaf buffer reached it over
54 um of wire, 74.0 ps of clock slew at TT. After the tree is built, the
registers of a leaf that reaches farther than 40 um are grouped, two
registers joining a group where they lie within 20 um of each other, and
where that gives more than one group each group gets a buffer amid its
registers. The long wire then ends at a buffer's input, and every register's
own wire is short.

No SDC limits the slew on clock paths, so the clock slew is judged by the
sign-off command alone (60 ps at TT).

Resets
------

Both resets are asserted asynchronously and released through ``ctr_rst_sync``
(two stages). The datapath flops use synchronous reset, so the clock must run
during a reset. After its synchronizer the core reset runs down a short reset
pipeline, two registers to each bank and to the top's own logic, and one to
the index, and each partition registers it again at its pin. The index's
``ready`` registers take the reset straight from its pin and the logic behind
them takes the pin register's copy, so ``ready`` is low one edge before that
logic enters reset, and no transfer completes into it. ``tbl_ready`` follows
the same rule. The index's copy leaves the top one register early, so its
logic enters reset at the same edge as the top's own logic, one edge before
the banks' logic. ``pready`` is masked by the
output of the APB reset synchronizer, which falls as soon as ``presetn`` does,
and the APB logic takes the reset one register later.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 16 ``clk`` cycles. We count the edges that
the assertion needs to reach every register and to flush what is in flight
between the levels, and we do not count on the synchronizer holding its output
low after the pin rises.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk`` edges
   * - Reset synchronizer (asserts without a clock edge)
     - 0
   * - Top reset pipeline to the banks
     - 2
   * - Bank pin register (the top's and the index's logic are one edge
       ahead)
     - 1
   * - First reset edge of the banks' logic
     - 1
   * - Last credit pulses from a bank (its credit register and the top's pin
       register) reach the top while it is still in reset
     - 2
   * - Total
     - 6

The remaining ten cycles of the minimum leave room for reset registers that
placement may add on the long runs to the east banks, without a change to the
contract.

``presetn`` must be low for at least 4 ``pclk`` cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - ``pclk`` edges
   * - ``pready`` is masked at once, and the APB logic resets at the second
       edge, one register behind the synchronizer
     - 2
   * - The ``clk``-side endpoint, reset through its own ``clk`` synchronizer,
       drops its acknowledge within two ``clk`` cycles, and the ``pclk``-side
       synchronizer of the acknowledge (two stages, no reset) flushes the old
       value by the third edge
     - 1
   * - The APB logic loads the flushed acknowledge while still in reset
     - 1
   * - Total
     - 4

Four ``pclk`` cycles also hold the ``clk``-side endpoint in reset for about 40
``clk`` cycles. That is longer than any command it has started takes to finish
in the core (a read-and-clear returns in about 10), so no late answer reaches
it after it leaves reset.

One domain alone
~~~~~~~~~~~~~~~~

A reset of one domain leaves the other running. The ``clk``-side endpoint of
the handshake is reset only by ``presetn``, synchronized to ``clk``, so it
survives a core reset and decides whether a command completed. The outcomes
below follow Interface, section "Resets and the APB handshake".

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Phase
     - State
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Request rising
     - The command waits for the ``clk`` side or is being executed
     - A command that arrives during the reset or the sweep completes with
       ``pslverr`` and no effect (``STATUS`` reads normally). One that the
       reset interrupts completes with ``pslverr`` and may have taken effect.
     - The access ends on the APB side. The command may or may not take effect
       and its result is discarded.
   * - Acknowledge rising
     - The result is formed and held
     - The access completes with that result and response
     - The result is discarded
   * - Request falling
     - The APB side has taken the result
     - No effect, the acknowledge falls as usual
     - Both endpoints are reset and nothing is pending
   * - Acknowledge falling
     - The ``clk`` side has dropped its acknowledge
     - No effect. The next command gets ``pslverr`` until the sweep ends.
     - Both endpoints are reset, and the next access starts once ``pready``
       is back

No port accepts a transfer into logic in reset. ``ready`` and ``tbl_ready``
are low while the index is in reset or sweeping, ``credit_open`` keeps the
index closed until every bank has swept, the top sends no update or
read-and-clear before then, and ``pready`` is low while the APB logic is in
reset.

Floorplan
---------

The die is 317.952 x 209.520 um in revision A. The index runs the full height
on the west, and the four banks form a 2 x 2 grid east of it, with the top's
logic in the channels between them and in strips along the south and north
edges. The top's core is the whole die, and the partitions have no row halo
on their outer sides, so the top's port buffers stand in the margins beside
their pins.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Size (um)
     - Area (um²)
   * - Die
     - 0 to 317.952
     - 0 to 209.520
     - 317.952 x 209.520
     - 66,617
   * - ``u_index``
     - 1.728 to 122.688
     - 10.800 to 196.560
     - 120.960 x 185.760
     - 22,470
   * - Spine
     - 122.688 to 133.056
     - 10.800 to 196.560
     - 10.368 x 185.760
     - 1,926
   * - ``u_bank0`` (north-west)
     - 133.056 to 219.456
     - 109.080 to 196.560
     - 86.400 x 87.480
     - 7,558
   * - ``u_bank1`` (north-east)
     - 229.824 to 316.224
     - 109.080 to 196.560
     - 86.400 x 87.480
     - 7,558
   * - ``u_bank2`` (south-west, mirrored)
     - 133.056 to 219.456
     - 10.800 to 98.280
     - 86.400 x 87.480
     - 7,558
   * - ``u_bank3`` (south-east, mirrored)
     - 229.824 to 316.224
     - 10.800 to 98.280
     - 86.400 x 87.480
     - 7,558
   * - Row channel
     - 133.056 to 316.224
     - 98.280 to 109.080
     - 183.168 x 10.800
     - 1,978
   * - Column channel
     - 219.456 to 229.824
     - 10.800 to 98.280, 109.080 to 196.560
     - 10.368 x 174.960
     - 1,814
   * - Margins and strips
     - 1.728 west and east
     - 10.800 south, 12.960 north
     -
     - 8,196

The die adds up as follows.

* Width: 1.728 margin + 120.960 index + 10.368 spine + 86.400 bank + 10.368
  column channel + 86.400 bank + 1.728 margin = 317.952 um.
* Height: 10.800 strip + 87.480 bank + 10.800 row channel + 87.480 bank +
  12.960 strip = 209.520 um.

Every partition origin is a multiple of 1.728 um in x. That is the least
common multiple of the 0.054-um placement site and the 0.576-um step that the
M3, M5 and M7 tracks share, so a bank's cells stay on the die's site grid and
its M5 pins on the top's tracks. In y the grid step is 2.160 um, which is on
both the rows (0.270 um) and the M4 tracks (0.048 um) that the index's west
and east pins use. The index starts at y 10.800 and is 86 steps tall. The banks
have M5 pins only, so their origins need only lie on rows (y 10.800 and
109.080). The vertical channels are 6 x 1.728 = 10.368 um and the row channel
5 x 2.160 = 10.800 um, the widest steps under the 12-um limit.

The strips along the south and north edges hold the top's logic where the
channels run out of room. With margins of 2.160 and 4.320 um the top held
4,232 um² of cells at placement in 8,420 um² outside the partitions, and its
first clock trees could not be legalized (``DPL-0036``) with the skid queue's
flops packed in the column channel. The strips add 5,494 um². The north strip
is 2.160 um wider than the south one: with equal margins of 2.160 um, pdngen
found no VSS strap it could reach for the rows above the index (PDN-0179).

The die is 1.52 times as wide as it is tall, not twice as first sketched. The
banks came out at half the cells we had estimated, so they are narrower, but
their height is fixed by their two stacked memories, and the index is as tall
as both bank rows and the row channel together.

Index partition
~~~~~~~~~~~~~~~

The index is 120.960 x 185.760 um, at (1.728, 2.160) on the die, beside both
bank rows and the row channel (2 x 87.480 + 10.800 = 185.760 um). It is cut
into four horizontal stripes of 185.760 / 4 = 46.440 um, pipeline 0 in the
north, each with its input registers at its west pins and its lane pins on the
east edge beside it.

The four profile tables (33.25 x 46.8 um) form a 2 x 2 block, back to back and
centered in x, so the block is 66.5 um wide with about 27 um of stripe logic on
either side. The west pair is placed MX and serves pipelines 0 and 2, and the
east pair is placed MY and serves pipelines 1 and 3. Each table's pins face
outwards, and its read-data pins (the low 12.3 um of its pin edge) face its
own pipeline's stripe.

The tables block M1 to M4, and M5 runs north-south, so every east-west wire
must pass through a channel above, between or below the table rows. The outer
channels are 18 um. The middle one gets the rest, 185.760 - 2 x 18 - 2 x 46.8
= about 56 um, because besides the descriptors that cross to the east pair and
the west pair's slots on their way east, it carries the staging register's
buses to all four tables (256 bits out, 4 x 256 back).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``pipe0_*`` to ``pipe3_*``, in the same order as the top's west pins
     - M4
   * - East
     - ``lane_*`` beside each pipeline's stripe, the credit and table ports
       within 8 um of the middle
     - M4
   * - North
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan chains, in
       the middle
     - M5

Bank partition
~~~~~~~~~~~~~~

The bank is 86.400 x 87.480 um (1,600 sites by 324 rows). It is cut into four
slices of 21.600 um (400 sites), one per sub-bank, running from the pin edge
(south) to the far side. Each slice's two counter memories (8.36 x 33.6 um)
stand in a column at its east side, stacked against the far edge, with their
pins facing west into the slice's logic. Bank ``k`` holds sub-banks 4k to
4k+3.

The memories block M2 and M4, so a cell on the wrong side of one pulls its
nets across it. Each sub-bank's registers, and the logic that feeds only them,
are therefore kept by a placement region in their own slice, west of its
memories. The logic shared by the sub-banks (the read-and-clear mux and the
sweep) sits in the pin band under the memories.

Every pin is on the south edge on M5. Each slice's stretch of the edge holds
its sub-bank's update port and a quarter of the shared ports, and the clock,
reset and scan pins are in the middle. Each bank's pins face the row channel,
so the south row of banks is placed mirrored about the x axis (MX).

Channels
~~~~~~~~

All top logic sits in the channels: the spine between the index and the west
banks, the row channel between the bank rows, and the column channel between
the bank columns. Each channel segment between two facing partitions has an
area budget of at most 60%. Channel rows are short, so tap cells are placed in
every channel row by script.

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 38

   * - Segment
     - Extent (um)
     - Area (um²)
     - Contents
   * - Spine north
     - spine, y 109.080 to 196.560
     - 907
     - Merge stages 0 and 1, reset synchronizers, start of the reset pipeline
   * - Junction
     - spine, y 98.280 to 109.080
     - 112
     - Head register, sequencer, release and stall registers
   * - Spine south
     - spine, y 10.800 to 98.280
     - 907
     - Merge stages 2 and 3, APB, handshake, ``DROP`` counters, results
   * - Row channel west
     - x 133.056 to 219.456
     - 933
     - Four skid entries, crossbar for banks 0 and 2
   * - Crossing
     - x 219.456 to 229.824
     - 112
     - Skid read select, repeaters
   * - Column channel north
     - y 109.080 to 196.560
     - 907
     - Four skid entries
   * - Column channel south
     - y 10.800 to 98.280
     - 907
     - Four skid entries
   * - Row channel east
     - x 229.824 to 316.224
     - 933
     - Crossbar for banks 1 and 3, sub-bank credits
   * - Total
     -
     - 5,718
     -

The crossbar registers sit in the row channel beside the bank they feed. The
head register and the sequencer sit where the spine meets the row channel,
and the skid storage takes the row channel west of the column channel and the
column channel itself. The junction and the crossing face no partition across
them, so the per-segment budget does not cover them. The head register is
larger than the junction and reaches into the spine segments beside it.

At synthesis the top's own cells take 3,063 um². Spread over the 5,718 um² of
channels (1,926 spine, 1,978 row channel, 2 x 907 column channel), that is 54%
on average against the budget of 60% per segment, and repair, the clock tree
and hold buffers will add to it. The floorplan check measures every segment at
placement, and its figures are kept in the run records.

Partition areas
~~~~~~~~~~~~~~~

The partition outlines are sized from the first synthesis. Utilization is
cells (with taps, buffers and clock tree) plus memories over the core, without
fill or decap. Every level's core stops one row short of its south and north
edges, because a rail on the die edge loses its vias to the straps (PDN-0195),
so a core is 0.540 um shorter than its outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Index, revision A
     - Index, revision B
   * - Cells at synthesis
     - 9,064
     - 22,776
     - 22,776
   * - Cell area at synthesis (um²)
     - 1,260
     - 2,497
     - 2,497
   * - Memories (um²)
     - 8 x 280.9 = 2,247
     - 4 x 1,556.1 = 6,224
     - 6,224
   * - Outline (um)
     - 86.400 x 87.480
     - 120.960 x 185.760
     - 112.320 x 185.760
   * - Core (um²)
     - 86.400 x 86.940 = 7,512
     - 120.960 x 185.220 = 22,404
     - 112.320 x 185.220 = 20,804
   * - Utilization at placement
     - (1,451 + 2,247) / 7,512 = 49%
     - 41.7%
     - 41.7 x 1.077 = 44.9%
   * - Target
     - 54%
     - 42%
     - 48% at most

The bank's height is its two stacked memories (2 x 33.6 = 67.2 um) and a pin
band of 20.28 um under them, 87.480 um or 324 rows. Its width follows from the
cells. At placement the bank holds 1,451 um² of cells and taps, and we expect
the clock tree and the memories' hold buffers to add about 360 um² (an
estimate until the tree is built). With the memories that is 1,451 + 360 +
2,247 = 4,058 um², which at 54% needs 7,515 um² of core, or 7,515 / 86.940 =
86.4 um of width. The width is 50 x 1.728 = 86.400 um, so every bank origin
can sit on both the site grid and the track grid.

The index's height is set by the banks beside it. Its width of 70 x 1.728 =
120.960 um holds the table block and the stripe logic on either side. The
tables alone fill 6,224 / 22,404 = 28% of its core, and the placed cells bring
it to 41.7% against the target of 42%. With about 3,300 um² of cells once the
tree and hold buffers are in (an estimate), it comes to 42.5%.

In revision B the index keeps its height and loses 8.640 um of width, so its
utilization is revision A's times 120.960 / 112.320 = 1.077, which makes
41.7% into 44.9%. Revision A may reach 48 / 1.077 = 44.6% before revision B
passes its limit of 48%.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``pipe0_*`` to ``pipe3_*`` (344 pins), in pipeline order from north to
       south, beside their stripes
     - M4
   * - North
     - Clocks, resets, ``scan_en``, ``test_mode``, scan chains (32 pins),
       within x 10 to 90
     - M5
   * - South
     - APB (88 pins), within x 10 to 90
     - M5
   * - East
     - none
     -

Every pin is a wire of its layer's width running 0.3 um in from the edge, in
its layer's direction, so it lies wholly inside the die. The north and south
pins keep clear of the top's M5 straps. Keeping the north and south pins
within x 10 to 90 lets revision B keep them where they are. Partitions route
on M1 to M5. The top routes signals on M1 to M7, and M8 and M9 carry power.

The top's pin map (``flow/ctr_pool/pin_map.csv``) lists every pin of the top
and is the pin map for integration. The top's floorplan places each pin from
it, and the index places its pipeline pins at the map's west rows less the
index's origin y, so each of the top's west pins lines up with its index pin
across the 1.728-um margin. One map serves both revisions. It is generated
from the top's outline, and generated again whenever the outline changes, by
``tclsh scripts/pin_map.tcl flow/ctr_pool/pin_map.csv``. Lines starting with
``#`` are comments, and after the header line ``edge,order,name,layer,x,y``
each row gives one pin, sorted by edge (west, north, south) and then by order:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``edge``
     - ``west``, ``north`` or ``south``
   * - ``order``
     - Rank along the edge from 1, from the south end of the west edge and
       from the west end of the north and south edges
   * - ``name``
     - Port name, one bit of a bus each (``pipe0_meta[63]``)
   * - ``layer``
     - ``M4`` or ``M5``
   * - ``x``, ``y``
     - Centre of the pin shape on the die, in um with three decimals

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the first full pass. The outline below follows from the
cell areas of that pass: the bank's routed run (with its ECO) and the index
and the top after their clock trees, since neither had finished routing.
Utilization counts cells, taps and memories over the core, as above.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells and taps (um²)
     - Memories (um²)
     - At the target
     - Outline (um)
   * - Bank
     - 1,747.6 + 66.4
     - 2,247.2
     - 54%: 7,521 um² of core, 86.50 um wide at a core height of 86.940
     - 86.400 x 87.480 (50 steps of 1.728 um, 54.1%)
   * - Index
     - 3,265.0 + 89.1
     - 6,224.4
     - 42%: 22,806 um² of core, 123.13 um wide at a core height of 185.220
     - 122.688 x 185.760 (71 steps, 42.2%)
   * - Top
     - 4,541.8 + 182.1
     -
     - 60% per channel segment
     - channels 10.368 and 10.800 um, strips of 10.800 um south and
       12.960 um north

The die is then 1.728 + 122.688 + 10.368 + 86.400 + 10.368 + 86.400 + 1.728 =
319.680 um wide and 10.800 + 87.480 + 10.800 + 87.480 + 12.960 = 209.520 um
tall, 66,979 um², 1.53 times as wide as tall. The height is fixed by the
banks' two stacked memories and by the index, which spans both bank rows, so
the aspect of about 2 to 1 is out of reach without a taller top strip or a
different bank. By area alone the top's 4,724 um² would fit at 60% in the
channels and strips of 2.160 and 4.320 um, but its trees could not be
legalized there, so the strips stay. Revision A is built on the 120.960-um
index of the earlier sizing, where the index comes to 42.8% after its tree.

Outline at 1.9 to 1, tried
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification asks for a die 1.9 to 2.1 times as wide as tall and at most
67,000 um², and the outline above is 1.52 to 1. Since the banks' height is set
by their memories only as a minimum, the banks can be wider and lower at the
same area, and the index, which spans both bank rows, gets lower and wider with
them. We derived that outline from the first pass's final cell areas (bank,
index revision A and top run 14), sizing the bank first because its height also
sets the index's. Only bank heights of 77.760 and 79.920 um keep the die within
1.9 to 2.1 once both partitions are sized this way, and we took 79.920 um,
which leaves the index the most height for its east-west channels and the bank
the wider pin band.

.. list-table:: Bank
   :header-rows: 1
   :widths: 65 35

   * - Step
     - Result
   * - Height, 37 steps of 2.160 um
     - 79.920 um (296 rows), pin band 12.72 um
   * - Core height, one row off at the south and north
     - 79.380 um
   * - Cells, taps and memories: 1,749.0 + 66.7 + 2,247.2
     - 4,062.9 um²
   * - Core needed at 54%: 4,062.9 / 0.54
     - 7,524 um²
   * - Width needed: 7,524 / 79.380
     - 94.78 um
   * - Width, rounded up to a whole step: 55 x 1.728
     - 95.040 um (1,760 sites), 53.9%
   * - Slices: 95.040 / 4
     - 23.760 um (440 sites)

The index spans both bank rows and the row channel. Its width is rounded down
to 78 steps, because 79 steps (136.512 um) would give 41.8% and a wider die.

.. list-table:: Index
   :header-rows: 1
   :widths: 65 35

   * - Step
     - Result
   * - Height: 2 x 79.920 + 10.800
     - 170.640 um (79 steps)
   * - Core height
     - 170.100 um
   * - Cells, taps and tables: 3,391.2 + 89.6 + 6,224.4
     - 9,705.2 um²
   * - Core needed at 42%: 9,705.2 / 0.42
     - 23,108 um²
   * - Width needed: 23,108 / 170.100
     - 135.85 um
   * - Width: 78 x 1.728
     - 134.784 um, 42.3%

The top adds its margins and channels to the width, and the height left over
by the aspect limit goes to the strips.

.. list-table:: Top
   :header-rows: 1
   :widths: 65 35

   * - Step
     - Result
   * - Margins, west and east, one step each
     - 1.728 um
   * - Spine and column channel: 6 x 1.728
     - 10.368 um
   * - Row channel: 5 x 2.160
     - 10.800 um
   * - Width: 1.728 + 134.784 + 10.368 + 95.040 + 10.368 + 95.040 + 1.728
     - 349.056 um
   * - Tallest die at 1.9 to 1: 349.056 / 1.9
     - 183.71 um
   * - Strips: at most 183.71 - 170.640 = 13.07 um together, so 6 steps of
       2.160 um
     - 4.320 um south, 8.640 um north
   * - Height: 4.320 + 79.920 + 10.800 + 79.920 + 8.640
     - 183.600 um
   * - Die: 349.056 x 183.600
     - 64,087 um², 1.901 to 1
   * - Outside the partitions: 64,087 - 23,000 - 4 x 7,596
     - about 10,700 um², for the top's 4,852 um²

The outline was tried at placement, with the place stage's routing estimate,
before anything was routed (outline trials record). The index placed without
overflow at both revisions' widths once its fetch return was selected per
table column and its outer channels were cut to 14 um, and the bank placed
without overflow. The top did not fit. With the head register and sequencer at
the west end of the row channel, as the channel budgets need, its best
placement read -151.4 ps after legalization and 34,975 overflow, most of it
over the banks, where the top's nets between the thin strips and the channels
cross on M6 and M7. An outline with 77.760-um banks and 8.640-um strips
(361.152 x 183.600 um) halved the overflow but read -157.2 ps. The design
therefore stays on the outline above, and the aspect is a listed miss.

Power
-----

The top carries power on M9 from bumps on a 40-um grid, and on M8 straps over
the whole die that drop onto the partitions' M5 straps. A partition's grid
stops at those M5 straps. Its supply pins are only the pieces of them that lie
under the top's M8 straps of the same net, so the top's stacks land on the
pins and nothing else, and the partition's own drop run is fed at the same
points.

The M8 straps are 1 um wide, VSS and VDD in turn every 2.457 um, so each net
drops onto each M5 strap every 4.914 um. The south banks are mirrored, so the
pattern must look the same from both bank rows in the bank's own frame: a
strap centre c must satisfy 2c = y(north row) + y(south row) + bank height,
modulo the pitch. That sum is 207.360 um, 0.972 um above a multiple of
4.914 um, so the straps are centred at 0.486 um modulo 2.457 um: VDD at 0.486
and VSS at 2.943 um modulo 4.914 um. The index, at the south row's height,
sees the same pattern. ``flow/partition_grid.tcl`` derives each partition's
pins from the top's outline and fails if the placements disagree, and the
top's grid stage fails if any partition pin lacks an M8 strap or a stack. The
north and south margins reach straps of both nets at this pitch.

A partition's view obstructs its M5 only in a ring along its edges. The top
obstructs the rest of the partition's M5, the strap pieces between the pins
included, with routing obstructions of its own: the top's global router counts
a view's M5 obstruction against the M6 above it, and with the strap pieces in
the views M6 over a partition could be crossed only at the pins.

.. list-table::
   :header-rows: 1

   * - Memory
     - Power each (estimate)
     - Count
     - Total
   * - ``fakeregfile_128x64``
     - 1.2 mW
     - 32
     - 38.4 mW
   * - ``fakeram7_64x256``
     - 2.0 mW
     - 4
     - 8.0 mW

The static drop is 3% per rail in total. A partition may use 0.8% in its own
run, which is fed at the points where the top's M8 straps drop onto it, and
the top 2.2%. A project script adds the two levels' drops at every partition
position and checks the sum against 3%.

The top's drop run must carry the whole block's current. Each partition
instance is loaded with its own run's measured workload power, memories
included, drawn at its M5 supply connections. The project's check fails if the
power of either partition (index or bank) is missing or zero, because a top
run without it would pass on its own cells' current alone.

Revision B
----------

The east neighbor takes the east strip of the die, full height. The RTL and
the banks' routed database are frozen. The banks move west by 8.640 um, the
index is re-implemented 8.640 um narrower, and the top is re-implemented with
its north, south and west pins where they were.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Die (um)
     - 317.952 x 209.520
     - 309.312 x 209.520
   * - Index width (um)
     - 120.960
     - 112.320
   * - Spine (um)
     - x 122.688 to 133.056
     - x 114.048 to 124.416
   * - Bank columns start at (um)
     - x 133.056 and 229.824
     - x 124.416 and 221.184
   * - Index utilization at placement
     - 41.7%
     - 41.7 x 120.960 / 112.320 = 44.9% (48% at most)
   * - Strip given away
     -
     - 8.640 / 317.952 = 2.7% of the width (at least 2% asked)

The shift must keep every bank gate on the die's placement grid and every bank
pin on the top's tracks.

.. list-table::
   :header-rows: 1

   * - Grid
     - Pitch (um)
     - 8.640 um
     - 7.488 um
   * - Placement site
     - 0.054
     - 160
     - 138.67
   * - M3 (and M1)
     - 0.036
     - 240
     - 208
   * - M5
     - 0.048
     - 180
     - 156
   * - M7
     - 0.064
     - 135
     - 117

The track pitches have a least common multiple of 0.576 um, and with the site
it is 1.728 um. 8.640 um is 15 x 0.576 um and 5 x 1.728 um (160 sites), so it
is a whole step on every grid. The strip was sized against the first estimate
of the die, on which 4 x 1.728 = 6.912 um fell short of 2%. On the present die
6.912 um (2.2%) would also be enough, and the strip stays at 8.640 um. An earlier
figure of 7.488 um was on the tracks but left every bank gate 36 nm off the
die's gate grid. The floorplan check verifies the bank origins against the
site grid in both revisions.

Scan
----

The design has full scan. Chains are stitched by location after placement, one
clock domain and one level per chain, with the chain counts and their ports as
given in Interface, section "Clocks and resets". The first stage of a
synchronizer is never the last flop of a chain, so ``scan_out`` never comes
from a flop whose capture can be metastable. The flops of ``ctr_rst_sync`` are
not scanned, because ASAP7 has no scan flop with an asynchronous reset. Clock
gates are ``ctr_icg`` cells (``ICGx1_ASAP7_75t_R``) with their test enable
from ``scan_en``, so every gated clock runs during shift. The RTL ties
``scan_out`` low, and the flow stitches the chains.

At the top the tree splits each clock gate into copies and spreads their
registers over many leaf buffers, so a chain stitched at placement would step
between leaves of different insertion delay every few registers, and each such
step needs hold buffers at the fast corner. The top's tree stage therefore
stitches its core-clock chains again after the tree: a leaf's registers in a
row, and the leaves in a walk that avoids stepping to a leaf clocked more than
5 ps later. The runs' record of the top's hold buffers gives the effect.

Verification
------------

A transaction-level reference model predicts every counter, ``DROP`` value and
APB result from the descriptors, profiles and commands. The self-checking
testbench compares the design with it, and checks the cycle rules of this plan
(latency, stall cost, payback and ``ready``) with its own monitors. Each case
below is one run of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Run
     - Case
     - Checked
   * - workload
     - Conflict-free traffic on all pipelines at full rate
     - Prints ``FIGURE updates_per_kcycle`` and
       ``FIGURE peak_updates_per_cycle``. Sustained rate at least 99% of the
       peak, no gap in ``ready``, every counter. Gives the activity for
       power.
   * - conflict
     - Groups with 2 to 4 updates on one sub-bank, under full rate
     - Cycles at the head, one payback cycle per stall, counters
   * - merge
     - 2, 3 and 4 slots of one descriptor on one counter, lengths up to
       16,383
     - count x length bytes and count packets
   * - drop
     - Fields that wrap at 11 bits, limits past the pool, the examples above
     - ``DROP`` counts, no counter touched
   * - readclear
     - ``RC_INDEX`` under traffic, on sub-banks with and without a waiting
       lane, and an index of 2,048 or more
     - No update lost or counted twice, ``pslverr`` out of range
   * - profile
     - Commits and fetches under full traffic
     - Every descriptor uses the old or the new entry in full, ``ready`` low
       one cycle per commit
   * - reset_core
     - ``rst_n`` alone at 16 cycles, in mid-traffic, in each handshake phase,
       from a random state, with an access in the first cycle after
     - No transfer into logic in reset, APB outcomes per phase
   * - reset_apb
     - ``presetn`` alone at 4 cycles, the same cases
     - ``pready``, APB outcomes per phase
   * - reset_both
     - Both resets together and overlapping, at their minimum lengths, at
       several clock offsets
     - As above
   * - apb
     - Every register, write-only reads, read-only writes, unlisted offsets,
       ``pstrb`` on the staging words
     - Data and ``pslverr``
   * - random
     - Long random traffic with profiles, conflicts, drops and APB commands
     - Everything against the model

The project's own scripts cover the rest.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - Latency
     - Cycles from transfer to counter write, by a white-box monitor. 10 from
       an empty queue, and 10 in full-rate conflict-free traffic after a
       conflict and a read-and-clear once their stalls are repaid (limit 11).
   * - Scan shift
     - A pattern shifted through every chain of every level's netlist
   * - Four-state
     - An Icarus run from an unknown state, in which no control output may be
       unknown after reset
   * - Flat timing
     - All levels' final netlists and parasitics in one timing run
   * - Summed IR drop
     - Partition drop plus top drop at every partition position, at most 3%,
       failing when a partition's power is missing or zero
   * - Floorplan figures
     - Utilization, channel widths and segment densities, pin sides, memory
       orientation, chains, routing layers, bank origins on the grid in both
       revisions

Every script in this table has run; the run records give their results.
