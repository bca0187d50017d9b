First bench pass and mutants
============================

The bench was written from the specification at the same time as the RTL.
Its first full run (``signoff run signoff/ctr_pool.toml --only design,bench``,
RTL of commit ``91eba21``) passed ten of twelve runs.

Failure
-------

``core_reset`` and ``both_resets`` failed the same way::

    BENCH FAIL core_reset: ready 1111 high at edge 1514 while rst_n is low (it fell after edge 1512)

The bench expected every ``ready`` low from the first edge after ``rst_n``
fell, as Interface then said. In the design ``rst_n`` is asserted
asynchronously through ``ctr_rst_sync``, the index's reset register takes it
at the next edge, and the ``ready`` registers, which have a synchronous
reset, clear at the edge after that. The logic behind the ports enters reset
one edge later still, so no transfer completes into logic in reset, which is
the requirement. Clearing ``ready`` earlier would need it to leave a gate
rather than a register.

Fix
---

Interface now states that ``ready`` falls at the second edge after ``rst_n``
falls and that descriptors taken at the first two edges are discarded with
the counters. The bench checks that edge exactly.

After the fix (commit ``e026c90``) all twelve runs pass in 54 s of sign-off
time, 3.7 s of simulation. Figures of the workload run:
``bench_updates_per_kcycle`` 16,000 and ``bench_peak_updates_per_cycle`` 16,
so the sustained rate is 100% of the peak against the goal of 99%.

Coverage and mutants
--------------------

``signoff run signoff/ctr_pool.toml --only mutants,coverage`` on the same
commit: lines 98.5%, branches 97.5%, mutants caught 90% of all and 95% in
control logic (bars 85% and 70%). Ten mutants were set aside by signoff's
rule for idle memory pins. Four survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no bench run catches it
   * - 9 and 32, ``ctr_upd_queue`` occupancy count
     - The count matters only with two or more updates queued in a sub-bank.
       The top sends an update only with a credit and takes the read-and-clear
       slot from its own send slot, so in the engine as built the queue never
       holds more than one update, and no stimulus at the ports reaches this
       logic.
   * - 27, bit 46 of the read-and-clear packet result stuck at 0
     - Reaching 2^46 packets needs about 2^46 / 16 cycles of traffic. This is
       the long-counter case that the bars allow for.
   * - 103, ``ctr_core_cmd`` start while a read-and-clear is still active
     - A new command can start only after ``presetn`` has interrupted the APB
       side of a read-and-clear, and the bank answers within about ten clk
       cycles, one pclk cycle, while ``presetn`` lasts at least four. The
       window is not reachable from the ports at the specified reset length.

These are listed as known weaknesses of the bench. The design was not changed
to remove them.

The CI run (``signoff run signoff/ctr_pool.toml --only
lock,design,bench,coverage,mutants``) on the head of commit ``b8b5f28`` caught
25 of 30 (83.3%, bar 85%). Its new survivor, mutant 26, held bit 120 of the
head's ``want`` (sub-bank 7, lane 8) at 1 in the three-lane test of pipeline
block 2, so a group stayed one cycle too long once two lanes of that block
were left on sub-bank 7. No exact-count section of ``test=conflicts`` put two
or three lanes of one pipeline on one sub-bank for every sub-bank and
pipeline. The run now has one section per sub-bank with every pair and every
triple of one pipeline's lanes on it, and a pair with one lane of a
neighbouring pipeline, while the other lanes go to distinct sub-banks. On a
copy of that head with the fault, ``test=conflicts`` fails (sub-bank 7 takes
168 cycles for 160). Holding any one of the 256 ``want`` bits at 0 or at 1 in
that test fails it in all 512 cases, where the run before caught 83.

The head has since gone back to its frozen RTL, which has no three-lane test.
On commit ``97e2692`` with the new run, ``--only
design,bench,coverage,mutants`` gave lines 98.5%, branches 97.6% and mutants
26 of 30 (86.7%), 19 of 20 in control logic:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Cause
   * - 10 and 31, ``ctr_upd_queue`` occupancy count
     - As 9 and 32 above.
   * - 26, bit 46 of the read-and-clear packet result stuck at 0
     - As 27 above.
   * - 103, ``ctr_core_cmd`` start while a read-and-clear is still active
     - As above.
   * - 17, ``meta_n`` of the core reset synchronizer never reset
     - A core reset that arrives while the engine runs leaves the first stage
       high, so the synchronizer lets go one edge early and ``ready`` rises
       one edge early. The bench only checked that ``ready`` stays low
       through the 128 sweep clears. Now caught, see below.

The bench now checks the edge at which ``ready`` rises after every core
reset, and fails on an early or a late rise. No document gives that count,
so it is taken from the RTL. From the last edge before ``rst_n`` rises, it
takes two synchronizer stages, two registers of the reset pipeline and the
bank's pin register, 128 sweep clears and two registers after them,
``credit_open``, the index's pin register and the ``ready`` register, so the
first transfer is possible 139 edges later. On a copy of the RTL without the
reset of ``meta_n``, ``test=core_reset`` and ``test=both_resets`` fail for
each of seven seeds::

    BENCH FAIL both_resets: ready rose at edge 550, 138 edges after the last edge before rst_n rose (expected 139)

``test=both_resets`` starts from a random state with ``rst_n`` high, so it
catches the fault whatever value the flop starts with. On commit ``5b8bc28``
with the new check, ``--only design,bench`` passed all twelve runs, and
``--only design,bench,coverage,mutants`` gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``97e2692``
     - ``5b8bc28``, new check
   * - Lines
     - 98.5%
     - 98.5%
   * - Branches
     - 97.6%
     - 97.6%
   * - Mutants, all
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - Mutants, control logic
     - 19 of 20
     - 19 of 20 (95.0%)

The survivors are 10, 26, 31 and 103, as above. In that draw mutant 17 was
first caught by ``test=read_clear`` at its start-up reset, because the mutant
runs start every flop from a random value and ``meta_n`` came up high. The
exact count assumes the reset pipeline of the RTL. If placement adds reset
registers on the runs to the east banks, the count in the bench must grow
with them.

Bank bench
----------

The bank's own sign-off run (``signoff/ctr_bank.toml``) draws its mutants and
counts its coverage in the bank's RTL alone, where the top bench reached 86%
of branches and 50% of mutants. An extra bench of the bank,
``tb/ctr_bank_tb.sv``, written from Interface, drives what the top never does
but the interface allows (updates during the sweep, late credits,
read-and-clears with updates queued, 66,000 cycles of 65,532-byte updates).
With it, ``--only design,bench,coverage,mutants`` at commit ``f66df58`` gave
100% of lines and branches and 30 of 30 mutants (20 of 20 in control logic).
A second draw (``--seed 2``) caught 27 of 30; the survivors are a clock
gate's test enable (power only), bit 22 of sub-bank 1's written value on a
forward from two operations back (a real gap: the A, B, A pattern with that
bit set runs on sub-bank 2 only), and the sweep's entry order. An extra bench
does not count at a release, so the top bench's own figures still bind
there.

That is what the first release run found: ``signoff run --release`` on the bank
failed ``coverage`` (86.1% of branches) and ``mutants`` (15 of 30, 13 of 20 in
control logic), the top bench's workload run alone. The bank's own bench is
now the design's bench in ``designs/ctr_bank.json``, with its five runs, and the
extra bench is gone. ``--only design,bench,coverage,mutants`` gave 100% of lines
and branches and 30 of 30 mutants (20 of 20 in control logic), and a whole run
of the bank's sign-off with ``--record`` on the frozen bank passed (27 checks).
The bank's bench has no workload run, so the power figure now comes from
``test=random,seed=1``, which sends on every sub-bank wherever a credit allows:
57.9 mW, where the top's workload gave 56.5 mW.

The second draw's forwarding survivor is now answered. The directed run of the bank's
bench goes on with two new parts. In the first, every sub-bank alternates two entries
at full rate for 40,000 cycles, so each update takes the value written two operations
before, with byte counts into bit 30 and read-and-clears of one entry at random points.
In the second, updates are queued behind the clear sweep of a filled bank, to entries
126 and 127 while the sweep's clears of them are still being forwarded. Bit 22 of
sub-bank 1's written value stuck at 0, applied by hand to a copy of the RTL, passed the
old bench and fails the new one at the read-and-clear of entry 89. Stopping updates from
forwarding the sweep's clears (near, far or both) passed the old bench and fails the new
one. The random runs and the carry run drive the same inputs as before, cycle for cycle,
so the bank's power stays 57.9 mW. The directed run grew from about 11,000 to 58,000
cycles, and ``--only gatesim,bench,power`` on the frozen bank passed in 2.5 minutes.

``--only design,bench,coverage,mutants`` with the new bench:

.. list-table::
   :header-rows: 1

   * - Mutant draw
     - Caught
     - Control logic
     - Lines and branches
   * - default
     - 30 of 30
     - 20 of 20
     - 100%, 100%
   * - ``--seed 2``
     - 28 of 30 (27 before)
     - 20 of 20
     - 100%, 100%
   * - ``--seed 3``
     - 27 of 30 (the same 3 survive the old bench)
     - 18 of 20
     - 100%, 100%

Left unanswered:

- Draw 2, the clock gate's test enable on sub-bank 3's sum registers, inverted. It only
  clocks those registers in idle cycles, which nothing reads, so it shows in power alone.
- Draw 2, bit 0 of the sweep's entry inverted in sub-bank 3. It changes only the order of
  the sweep's clears. Every entry is still cleared before the first update or
  read-and-clear is taken, and forwarding compares the entries actually written, so no
  port of the bank shows it. Equivalence reads it as a change, since the memory's address
  pins count as outputs there.
- Draw 3: a lost reset of ``sum_rc``, two queue fill terms of sub-bank 1, bit 29 of the
  read-and-clear packet count (no short run counts that far), and ``empty`` stuck, which
  only delays a read-and-clear by a cycle, a latency that the specification leaves open.
  These survive the old bench as well.
- Byte counts reach bit 30 (bit 32 on the carry run's sub-bank 2) and packet counts about
  bit 18. Higher bits would need billions of updates.

Index sign-off and a race in the reset runs
-------------------------------------------

The index's sign-off run first judged its mutants on the workload run alone
and caught 21 of 30. With all twelve runs of the top bench it caught 30 of 30,
and 18 of 20 in control logic. The two survivors are the staging register's
read clock-gate enable (``request_valid`` stuck at 1, which only keeps the
gate open) and ``~sweeping`` stuck at 1 in the logic of ``swept``.

The same runs brought a gate-level miss: ``test=both_resets`` failed from an
all-ones start on the index's netlists. The cause is in the bench. After each
reset the reset runs loaded their profiles again while traffic with stalls
was running. Per Interface, section "Profile staging", a commit drops the
pipeline's ``ready`` for one cycle, and the group credits may hold every
``ready`` low in that same cycle. The bench then saw no gap, committed the
model's entry 42 cycles late, and counted descriptors in between with the old
entry (one extra update of 1,317 bytes on counter 18 in the failing
gate-level run). The starting state only shifted the random stream. On the
RTL, ``both_resets`` failed for 44 of 60 seeds from a zero start, and
``core_reset`` for 15 of 30.

``test=core_reset`` and ``test=both_resets`` now load profiles with traffic
idle. With that, ``both_resets`` passed 60 of 60 seeds on the RTL and 15 of 15
on the index's synthesized netlist, and ``core_reset`` 30 of 30 seeds.
Commits under full conflict-free traffic are still checked by ``test=commit``,
where every gap is visible. A commit whose gap falls in a cycle where the
credits already hold every ``ready`` low is not checked by any run; that is a
weakness of the bench, and its model would have to accept either entry while
the cut cannot be seen.

Second and third mutant draws of the index and the top
------------------------------------------------------

After release 1.0, the index's and the top's mutants were drawn again with
``--seed 2`` and ``--seed 3`` (``signoff run ... --only design,bench,coverage,mutants``,
revision A's configurations). With the release's bench, the top's second draw failed
the bar for all mutants and its third draw the bar for control logic:

.. list-table::
   :header-rows: 1

   * - Draw
     - Index, release bench
     - Top, release bench
   * - default (the release run's)
     - 30 of 30, control 18 of 20
     - 27 of 30, control 19 of 20
   * - ``--seed 2``
     - 26 of 30, control 18 of 20
     - 23 of 30 (bar 85%: fails), control 15 of 20
   * - ``--seed 3``
     - 28 of 30, control 19 of 20
     - 27 of 30, control 13 of 20 (bar 70%: fails)

The index's survivors were its profile slots' width masks (``width > k`` in
``ctr_index_pipe``, on slots and pipelines that the random profiles never gave those
widths), bit 9 of a slot's limit, the staging register's completion (``pending &
~done_next``), bit 5 of the clear sweep's entry (order only) and the reset of
``u_pipe3.slot_valid``. The top's were mostly in the banks' update queues
(``ctr_upd_queue``: fill, push, bypass and count terms), the merge's same-index compare,
the staging register's write strobe and two terms of the command block.

The sign-off command allows at most 12 bench runs, so the new stimulus went into two of
the existing ones. ``test=random +seed=3`` became ``test=profiles +seed=3``: the random
run's phases exactly as before, then every slot width from 0 to 31 on every slot of three
profile entries over eleven rounds, with bases in the lower quarter of the pool and limits
at the pool's end, on one of the slot's own indexes or anywhere. ``test=conflicts`` ends by
stacking every lane onto each of the 16 sub-banks in turn, at full rate and then sparsely,
with read-and-clears of the target's entries. The workload run is unchanged, so the power
figures stand.

With the new bench (same commands, revision A's configurations):

.. list-table::
   :header-rows: 1

   * - Draw
     - Index
     - Top
   * - default
     - 30 of 30, control 18 of 20
     - 27 of 30, control 19 of 20
   * - ``--seed 2``
     - 29 of 30 (26 before), control 18 of 20
     - 24 of 30 (23 before; still fails the 85% bar), control 15 of 20
   * - ``--seed 3``
     - 30 of 30 (28 before), control 19 of 20
     - 28 of 30 (27 before), control 13 of 20 (still fails the 70% bar)

Lines and branches stay at 100% (index) and 98.5% and 97.6% (top). The profile sweep
caught the index's width-mask and limit survivors of draws 2 and 3; the stacking caught the
top's same-index merge survivor of draw 2. ``--only design,bench,gatesim,power`` passed on
index A and B and top A and B: every run passes on the netlists from all four starting
states, and the power figures equal the records (23.972, 24.281, 262.756 and 263.032 mW).

A first version ran the sweep as two runs of its own: the design check allows at most 12
runs and failed with 14. A second replaced the random phases of ``test=random +seed=3``
with the sweep and lost the default draw's mutant 15 (bit 0 of a slot limit on pipeline 0),
which that random run had caught, so the random phases now come first.

Left unanswered, and the top's draws 2 and 3 below the bars for that reason:

- The banks' update queues at the top (draw 2: 25, 28, 29, 92, 94, 98, 108; draw 3: 5, 98,
  100, 107, 109): fill, push, bypass and shift terms. Stacking every lane onto each
  sub-bank did not catch them, so the top's traffic, which the bank credits pace, does not
  reach the queue states that the bank's own bench reaches; a check of the queues'
  occupancy or of exact cycle counts under stacking would be needed, and was not written.
- Clock gate enables held at 1 (draw 2: 13; draw 3: 8), which change power only.
- The staging register's write strobe (draw 2: 7), the merge's lane-valid term (draw 2: 24),
  the command block's table ready and error terms (draw 2: 97; draw 3: 102), and a
  sub-bank's read-and-clear start and queue take terms (draw 3: 90, 95).
- The index alone: the staging register's completion term ``pending & ~done_next`` (draws
  2 and 3), the clear sweep's entry order (draw 2) and the reset of ``u_pipe3.slot_valid``
  (draw 2).

The full sign-off of every level was not run again on this bench; the layouts are
unchanged.

The index's clear sweep ended after its first entry
---------------------------------------------------

A fault in the index's clear sweep passed every run of the bench. It inverts the condition
that ends the sweep in ``ctr_index_staging`` (``if (sweeping && (sweep_entry == '1))``
becomes ``if (!(sweeping && (sweep_entry == '1)))``). The sweep then clears entry 0 and
stops, so entries 1 to 63 of the four profile tables keep what they held before a core
reset. ``ready`` shows nothing, since it waits for the banks' 128-entry sweeps as well, and
those are unchanged. After every core reset the bench steered traffic on entry 0 alone and
loaded any other entry before using it, so no run read an entry that only the sweep
clears.

``test=core_reset`` now ends with a fourth section. Every entry of every pipeline's table
is loaded with the steering profile, and traffic on all 64 entries counts and is read back.
After a core reset and its sweep, traffic runs on all 64 entries of every pipeline, each
counter that the traffic can reach (entries 0 and 1 of all 16 sub-banks) is read and
cleared against the model's zero, the ``DROP`` registers are read, and each entry is
fetched, on pipeline ``entry mod 4``, and its eight ``STAGE`` words compared with zero.

Runs (``signoff run signoff/ctr_pool.toml --only design,bench`` on the checkout, and on a
scratch copy with the fault applied):

- As committed: 16 of 16 items pass. ``test=core_reset`` runs 76 us of simulated time in
  1.2 s (16 us before).
- With the fault: ``BENCH FAIL core_reset: counter 0 read 108562 bytes, 88 packets; model
  holds 0, 0 in all``. With ``+keep_going`` the same run also reports counter 1, and the
  fetches of entries 1 to 63 read their old profile in all eight ``STAGE`` words (504
  mismatches).

``--only lock,design,bench,coverage,mutants`` on revision A's top passed: lines 98.5% and
branches 97.6%, and the default draw 27 of 30 and control 19 of 20, as before, since the
draw comes from the RTL, which did not change. Gatesim was not run with the new section:
it needs every level's final netlist, and this build had none.
