Interface
=========

The counter pool engine takes descriptors from four ingress pipelines, turns
each into as many as four counter updates through a per-pipeline profile, and
adds each update's byte and packet increments to a pair of 64-bit counters.
Software reads and clears counters and writes profiles over APB. This page
describes what is seen at the ports of ``ctr_pool`` and at the ports of its
partitions, so that each level can be verified from it. Sizes follow the
package ``ctr_pkg`` with ``SUBBANKS`` = 4, so the pool holds 2,048 counter
pairs.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.000 ns in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion, at least 16 ``clk``
       cycles long
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous assertion, at least 4 ``pclk``
       cycles long
   * - ``scan_en``, ``test_mode``
     - in
     - Both 0 in functional mode and both 1 in scan shift
   * - ``scan_in[12:0]``, ``scan_out[12:0]``
     - in, out
     - Scan chains: bits 1:0 belong to ``u_index``, bits 2k+3:2k+2 to
       ``u_bank<k>``, bits 11:10 to the top's ``clk`` registers and bit 12
       to its ``pclk`` registers

Both clocks must run while their resets are low, because the datapath
registers use synchronous reset. Both resets are released through
synchronizers, and the APB logic first acts at the fourth ``pclk`` edge after
``presetn`` rises (the fifth where the release meets the synchronizer's edge).
Every ``pipeN_ready`` is a register with a synchronous reset, so it falls at
the second rising edge of ``clk`` after ``rst_n`` falls (one edge in the
reset synchronizer, one in the reset register of the index partition). From
then on, and until the clear sweep that follows the reset has ended, every
``pipeN_ready`` is low. A descriptor that transfers at the first or second
edge after ``rst_n`` falls is discarded, like every counter, because the
logic behind the port enters reset one edge after ``ready`` does. A reset of one domain alone leaves the other
domain running. The details of each phase of the clock-crossing handshake are
given under `Resets and the APB handshake`_.

Pipeline ports
--------------

Each of the four pipelines (``N`` = 0 to 3) has a valid/ready port.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pipeN_valid``
     - in
     - A descriptor is offered
   * - ``pipeN_ready``
     - out
     - The engine takes the descriptor at this edge. Driven by a register.
   * - ``pipeN_meta[63:0]``
     - in
     - Metadata that the profile's fields are selected from
   * - ``pipeN_len[13:0]``
     - in
     - Packet length in bytes
   * - ``pipeN_prof[5:0]``
     - in
     - Profile number, 0 to 63, in that pipeline's own table

A descriptor transfers at a rising edge of ``clk`` where ``valid`` and
``ready`` are both high. ``ready`` does not depend on ``valid`` in the same
cycle, and ``valid`` may be high with ``ready`` low for any number of cycles.
The descriptors that transfer at one edge form a group.

Profiles
~~~~~~~~

A profile is a 256-bit entry of four 64-bit slots. Slot ``i`` occupies bits
``64*i+63`` to ``64*i``. Within a slot:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``enable``
     - The slot produces an update
   * - 6:1
     - ``offset``
     - Lowest metadata bit of the field
   * - 11:7
     - ``width``
     - Field width in bits, 0 to 16. Values above 16 act as 16.
   * - 15:12
     - ``shift``
     - Left shift of the field, 0 to 15
   * - 26:16
     - ``base``
     - Index base
   * - 31:27
     - reserved
     - Written and read back, otherwise ignored
   * - 42:32
     - ``limit``
     - Highest index that the slot may reach
   * - 63:43
     - reserved
     - Written and read back, otherwise ignored

For an enabled slot the field is ``(meta >> offset)`` masked to ``width``
bits, with metadata bits above 63 read as 0. The index is
``base + (field << shift)``, formed at its full width of 32 bits. The update
is dropped, and counted in that pipeline's ``DROP`` register, when the index
is above ``limit`` or at or above the pool size of 2,048. Otherwise it adds
``len`` to the byte counter and 1 to the packet counter of counter pair
``index``. A disabled slot produces nothing and is not counted as a drop.
Every profile entry is zero after the clear sweep, so no slot is enabled
until software writes one.

Counter updates
~~~~~~~~~~~~~~~

Updates of one descriptor that reach the same index are merged, so two to
four slots on one counter add two to four times ``len`` and two to four
packets. The final counter values never depend on merging, on the order of
updates within a group, or on how groups are stalled. A descriptor's update
is written to its counter 10 cycles after the descriptor transfers, when the
group meets no conflict and the top's queue is empty. Without stalls the
engine takes one group per cycle, which is 16 updates per cycle when the
updates fall on 16 different sub-banks.

The counter index selects sub-bank ``index mod 16`` and entry
``index div 16`` in it. Sub-bank ``s`` is local sub-bank ``s mod 4`` of bank
``s div 4``. When several updates of one group fall on one sub-bank, they are
sent one per cycle, so each extra update on a sub-bank costs one cycle. A
group leaves the top's head register when every one of its updates has been
sent. Each cycle in which a group stays at the head for another cycle is a
stall, and for each stall the engine later holds ``ready`` low for one cycle,
so the queue that the stall built up drains again. A cycle in which ``ready``
is already low for lack of credits counts as that repayment.

Two updates to one counter, in one group or in any two cycles, both count.
The order of additions to one counter is the order in which groups
transferred.

APB port
--------

The APB4 slave runs on ``pclk``. ``pprot`` is ignored. ``pstrb`` selects
bytes for writes to the staging registers, and is ignored by the other
registers. Registers in the ``clk`` domain are reached through a four-phase
handshake, so such an access takes 5 to 7 ``pclk`` cycles including the
setup cycle, also back to back, with ``pready`` low meanwhile. The other
registers answer in the first access cycle. After ``presetn``, both counts
start as given in `Resets and the APB handshake`_.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Description
   * - 0x000
     - ``ID``
     - RO
     - ``pclk``
     - 0x4354_5250
   * - 0x004
     - ``CONFIG``
     - RO
     - ``pclk``
     - Bits 3:0 ``SUBBANKS``, bits 27:16 the pool size (2,048)
   * - 0x008
     - ``STATUS``
     - RO
     - ``clk``
     - Bit 0: the clear sweep has ended and the engine takes traffic.
       Reads are served also during a core reset (then 0), never with an
       error. Bits 31:1 read 0. ``STATUS`` bit 0 and the commands see the end
       of the sweep two ``clk`` cycles before ``ready`` rises.
   * - 0x010 to 0x01C
     - ``DROP0`` to ``DROP3``
     - RO
     - ``clk``
     - Dropped updates of pipelines 0 to 3, 32 bits, wrapping, zero after a
       core reset. A read returns the count at one ``clk`` edge of the access,
       which includes a descriptor's drops from the fifth ``clk`` edge after it
       transferred.
   * - 0x020
     - ``RC_INDEX``
     - WO
     - ``clk``
     - Writing an index, the whole 32-bit value, reads and clears that
       counter pair. The access completes once the pair has been read and
       zeroed.
   * - 0x024, 0x028
     - ``RC_BYTES_LO``, ``RC_BYTES_HI``
     - RO
     - ``pclk``
     - Byte count of the last read-and-clear that completed without error
   * - 0x02C, 0x030
     - ``RC_PKTS_LO``, ``RC_PKTS_HI``
     - RO
     - ``pclk``
     - Packet count of the same read-and-clear
   * - 0x040 to 0x05C
     - ``STAGE0`` to ``STAGE7``
     - RW
     - ``clk``
     - Staging register, 256 bits, word ``k`` at bits ``32*k+31:32*k``
   * - 0x060
     - ``PROF_CMD``
     - WO
     - ``clk``
     - Bits 5:0 entry, bits 9:8 pipeline, bit 16 operation: 0 commits the
       staging register to the entry, 1 fetches the entry into it. Other bits
       are ignored.

Reading a write-only register returns 0 with ``pslverr``. Writing a read-only
register, and any access to an unlisted offset, completes with ``pslverr`` and
changes nothing. Offsets that are not a multiple of 4 are unlisted.
``RC_BYTES_*`` and ``RC_PKTS_*`` are zero after ``presetn``.

Read-and-clear
~~~~~~~~~~~~~~

A write to ``RC_INDEX`` sends the command to the counter's bank, which reads
the pair, writes zero in the same read-add-write slot, and returns the old
values. Every update whose group left the head before the command reached the
bank is in the result, and every later one counts from zero, so no update is
lost or counted twice. Against descriptors still in flight, the order is
free. An index at or above 2,048 completes with ``pslverr``, changes nothing,
and leaves the result registers as they were.

Profile staging
~~~~~~~~~~~~~~~

Software writes the eight staging words, then writes ``PROF_CMD`` with
operation 0. The whole entry changes between two descriptors of that
pipeline: a descriptor that transferred before the commit uses the old entry
in full, and one after uses the new entry in full. That pipeline's ``ready``
is low for one cycle, the cycle before the table is written, so no descriptor
of that pipeline uses the table port at the write. A fetch reads an entry
into the staging register in the same way, and the staging words then read it
back. The staging register is zero after a core reset.

Resets and the APB handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` side of the handshake decides whether a command completed, and its
state is reset only by ``presetn``, so it survives a core reset.

* A command that arrives during a core reset, or before the clear sweep has
  ended, completes with ``pslverr`` and changes nothing. ``STATUS`` is the
  exception and reads normally.
* A command that took effect at least eight ``clk`` cycles before ``rst_n``
  fell completes with its result and ``OKAY``; the result is held until the
  APB side has taken it. One that took effect after ``rst_n`` fell completes
  with ``pslverr``. In between, either response is allowed. A command that
  completes with ``pslverr`` here may have taken effect (a counter cleared, an
  entry committed), since the reset clears that state anyway.
* A ``presetn`` during a command ends the access on the APB side. The command
  may or may not take effect in the ``clk`` domain, and its result is
  discarded.

``pready`` is low throughout ``presetn`` (it is masked by the synchronized
reset at once) and stays low until the APB logic leaves reset, so the earliest
access completes at the fifth ``pclk`` edge after the release (the sixth where
the release meets the synchronizer's edge), and no access completes into APB
logic that is still in reset. An access whose setup phase ends before the edge
at which the APB logic first acts (`Clocks and resets`_) is taken at that edge,
as if its setup phase had ended there. An access with ``pslverr`` returns 0 on
``prdata``.

Partition ports
---------------

The partitions are clocked by ``clk`` only, and take a synchronous ``rst_n``
from the top's reset pipeline. Every partition port is registered inside the
partition. Every port listed here is timed with 350 ps inside the partition and
650 ps in the top. The index's pipeline ports are budgeted from the die's
pins instead, since they abut the top's west pins and the top adds only its
port buffers and wires. The plan's table of port budgets gives their figures
(section "Clocks and constraints").

``ctr_index``
~~~~~~~~~~~~~

The index partition has the four pipeline ports above, which abut the top's
west pins, and these ports towards the top:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``lane_group``
     - out
     - A group with at least one descriptor is on the lane outputs, three
       edges after it transferred
   * - ``lane_valid[15:0]``
     - out
     - Lane ``4*p+s`` carries an update from slot ``s`` of pipeline ``p``
   * - ``lane_index[175:0]``
     - out
     - 11-bit counter index of each lane, lane ``l`` at bits
       ``11*l+10:11*l``
   * - ``lane_drop[15:0]``
     - out
     - The slot was enabled and its index was dropped
   * - ``lane_len[55:0]``
     - out
     - Length of each pipeline's descriptor, pipeline ``p`` at bits
       ``14*p+13:14*p``
   * - ``credit_release[1:0]``
     - in
     - Number of groups that the top released in this cycle, 0 to 2. Two
       groups are released together when one leaves the head in the cycle in
       which a group whose slots were all disabled or dropped is released
       from the merge stage.
   * - ``credit_stall``
     - in
     - The head held a group for another cycle; hold ``ready`` low for one
       cycle later
   * - ``credit_open``
     - in
     - Every bank has ended its clear sweep
   * - ``tbl_valid``, ``tbl_ready``
     - in, out
     - Staging request handshake, taken at an edge where both are high
   * - ``tbl_op[1:0]``
     - in
     - 0 write a staging word, 1 read one, 2 commit, 3 fetch
   * - ``tbl_word[2:0]``, ``tbl_strb[3:0]``, ``tbl_wdata[31:0]``
     - in
     - Staging word, byte strobes and data for a write
   * - ``tbl_pipe[1:0]``, ``tbl_entry[5:0]``
     - in
     - Table and entry for a commit or fetch
   * - ``tbl_done``, ``tbl_rdata[31:0]``
     - out
     - One-cycle completion of the request, with the word for a read
   * - ``swept``
     - out
     - The index partition has ended its clear sweep of the profile tables

Group credits. The partition holds a credit counter that starts at 12, the
depth of the top's queue. ``ready`` is high only while a credit is left, the
partition has ended its sweep, ``credit_open`` is high and no stall is being
paid back. Every cycle with ``ready`` high takes one credit, whether or not a
descriptor transfers. A cycle in which no descriptor transferred returns its
credit inside the partition, and every other group returns its credit through
``credit_release``. ``ready`` of one pipeline is also low for the cycle
before its table is written or read for a commit or fetch.

``ctr_bank``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``upd_valid[3:0]``
     - in
     - An update for local sub-bank ``j``
   * - ``upd_entry[27:0]``
     - in
     - Entry, 7 bits per sub-bank
   * - ``upd_bytes[63:0]``
     - in
     - Byte increment, 16 bits per sub-bank, count times length
   * - ``upd_pkts[11:0]``
     - in
     - Packet increment, 3 bits per sub-bank, 1 to 4
   * - ``upd_credit[3:0]``
     - out
     - One pulse for each update that left sub-bank ``j``'s queue
   * - ``rc_valid``, ``rc_sub[1:0]``, ``rc_entry[6:0]``
     - in
     - Read-and-clear command, one cycle long
   * - ``rc_done``
     - out
     - One-cycle pulse, with the old values on ``rc_bytes`` and ``rc_pkts``
   * - ``rc_bytes[63:0]``, ``rc_pkts[63:0]``
     - out
     - Counter values before the clear, held until the next ``rc_done``
   * - ``swept``
     - out
     - The bank has zeroed every counter pair after reset

The top holds six credits for each sub-bank and sends an update only with a
credit. Each sub-bank's queue holds six updates. The bank adds ``upd_bytes``
to the byte counter and ``upd_pkts`` to the packet counter of the entry. The
top never sends an update to a sub-bank in the cycle in which it sends a
read-and-clear to it, and has at most one read-and-clear outstanding. The
read-and-clear takes the sub-bank's read-add-write slot ahead of its queue,
and sees every update that arrived before it.
