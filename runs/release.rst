Release 1.0
===========

A release run needs, in one session, a clean checkout and an empty build folder,
``make signoff`` for both revisions and the sign-off command with ``--release`` on
every level of both. The release run on extracted partition views, first below,
made no release, since revision B's top failed sign-off. The second release run is
release 1.0's, and its first attempt, a session earlier, is kept after it.

Release run on extracted partition views (not a release)
--------------------------------------------------------

Release 1.0's partition views were timed on placement estimates, and the view step
now times them on the final layouts' extracted parasitics (``4bcfab3``,
``partition_views.rst``). Both revisions were therefore built and signed off again.
Revision A passes at the release bars; revision B's top does not, so no release was
made.

A fresh clone of ``4bcfab3`` (working tree clean) with ``build/`` a link to a new, empty
folder, started at 23:28 UTC::

    make -j3 THREADS=8 signoff REV="a b" SIGNOFF_ARGS="-j 6 --release"

No commit was pulled into the clone. A continuous-integration run (``edecb89``, 13 of 13)
shared the cores for about 9 minutes during the partitions' stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Views or final database (elapsed from 23:28)
     - Against release 1.0
   * - ``ctr_bank``
     - views at 0 h 48 min
     - final database byte-identical (sha256 ``713a852b...``); views timed on its SPEF
   * - ``ctr_index-a``
     - views at 1 h 26 min
     - final database byte-identical to run 13 (``4db9ea46...``)
   * - ``ctr_index-b``
     - views at 1 h 33 min
     - final database byte-identical to run 3 (``c7d9a315...``)
   * - ``ctr_pool-a``
     - final at 3 h 27 min
     - run 16, a new layout on the new views
   * - ``ctr_pool-b``
     - final at 3 h 29 min
     - run 4, a new layout on the new views; no router violation after the route stage

Both tops ran detailed routing side by side (1 h 29 min and 1 h 18 min). The sign-off
step took 1 h 14 min.

.. list-table::
   :header-rows: 1

   * - Step
     - Revision A
     - Revision B
   * - ``signoff_bank``
     - SIGNOFF PASS, 27 checks (10 min)
     - SIGNOFF PASS, 27 checks (10 min)
   * - ``signoff_index``
     - SIGNOFF PASS, 27 checks: setup +2.8 ps, hold +4.8 ps
     - SIGNOFF PASS, 27 checks: setup +5.3 ps, hold +3.1 ps
   * - ``signoff_top``
     - **SIGNOFF PASS**, 29 checks: setup +6.0 ps, hold +9.5 ps, power 262.74 mW, IR
       drop 1.30% and 1.03%, clock slew 42.1 ps; DRC done 52 min into the run
     - **SIGNOFF FAIL**, 29 passed with ``frozen``, ``clocks`` failed: port skew
       63.7 ps at SS and 52.4 ps at TT against 50 ps; setup +0.6 ps, hold +5.8 ps,
       power 263.24 mW, IR drop 1.11% and 1.00%, clock slew 49.0 ps
   * - ``flat_timing`` and its bad input
     - pass: setup +0.86 ps, hold +4.26 ps
     - pass: setup +0.61 ps, hold +3.10 ps
   * - ``ir_sum`` and its bad input
     - pass: worst 1.904% (VDD at ``u_bank1``)
     - pass: worst 1.701%
   * - ``floorplan_bank``, ``floorplan_index``
     - pass
     - pass
   * - ``floorplan_top``
     - fails the outline (1.518 to 1) and the spine segment (60.5%)
     - fails the spine segment (60.6%)
   * - Scan shift, bank, index and top
     - pass (top 16 min)
     - pass (top 16 min)
   * - ``latency``, ``xprop``
     - pass
     - pass

``make signoff`` ended with one failed step in revision A and two in revision B. The
``lock`` check read N/A in every sign-off run, since the clone stood outside the
project's folder; ``signoff lock`` in the project's checkout read ``LOCK PASS``. The
``record`` checks passed against release 1.0's figures, within 2% (a slack within
20 ps). The spine segment rows and top B's port-skew rows were written into
``signoff/pending`` after the run; ``partition_views.rst`` gives their causes. After
the run, ``signoff run ... --only size,routing,slack,power,placement,structure --record``
(in two parts for top A) renewed both tops' figures in ``signoff.csv`` from top run 16
and top B run 4, cell area included.

Second release run
------------------

Checkout and build
~~~~~~~~~~~~~~~~~~

A fresh clone of ``c788bda`` (working tree clean) with ``build/`` a link to a new,
empty folder, started at 06:02 UTC. One command built every run from synthesis and
then signed off both revisions side by side::

    make -j3 THREADS=8 signoff REV="a b" SIGNOFF_ARGS="-j 6 --release"

Two commits were pulled into the checkout during the build, before the sign-off
step began: ``5b6872f`` (both tops' power record) and ``f70567b`` (the bank's bench,
the README and a script comment). Neither changes an input of a stage, so no stamp
changed and nothing was rebuilt; the sign-off step ran on ``f70567b``.

.. list-table::
   :header-rows: 1

   * - Run
     - Final database (elapsed from 06:02)
     - Against the earlier builds
   * - ``ctr_bank``
     - 1 h 06 min
     - byte-identical, sha256 ``713a852b...``, the frozen bank
   * - ``ctr_index-a``
     - 1 h 45 min
     - byte-identical to run 13 (``4db9ea46...``)
   * - ``ctr_index-b``
     - 1 h 52 min
     - byte-identical to run 3 (``c7d9a315...``)
   * - ``ctr_pool-a``
     - 3 h 35 min
     - route, ECO and final databases byte-identical to run 15 (``d43cfaf7...``)
   * - ``ctr_pool-b``
     - 3 h 55 min
     - run 3, the edge guards in the route stage (``top_revision_b.rst``): no router
       violation after the route stage, so the ECO stage rerouted nothing

The bank finished later than in the first attempt (1 h 06 min against 56 min), since a
continuous-integration run and bench runs shared the cores during the partitions'
stages. Both tops routed side by side: top A's detailed routing took the same
iterations as run 15, and top B's route stage ended with no router violation after 7
iterations (``top_revision_b.rst``, run 3).

Sign-off
~~~~~~~~

``scripts/signoff.sh a b`` ran both revisions side by side, each with its sign-off runs
in ``build/signoff/rev-a`` or ``rev-b``. Every sign-off run had ``--release``.

.. list-table::
   :header-rows: 1

   * - Step
     - Revision A
     - Revision B
   * - ``signoff_bank``
     - SIGNOFF PASS, 28 checks (9 min)
     - SIGNOFF PASS, 28 checks (9 min)
   * - ``signoff_index``
     - SIGNOFF PASS, 28 checks: setup +2.8 ps, hold +4.8 ps
     - SIGNOFF PASS, 28 checks: setup +5.3 ps, hold +3.1 ps
   * - ``signoff_top``
     - **SIGNOFF PASS**, 30 checks: setup +13.2 ps, hold +7.0 ps, power 262.76 mW, IR
       drop 1.30% and 0.94%, clock slew 36.7 ps; DRC 57 min
     - **SIGNOFF PASS**, 31 checks with ``frozen``: setup +5.0 ps, hold +8.3 ps, power
       263.03 mW, IR drop 1.08% and 0.99%, clock slew 33.3 ps; DRC 56 min
   * - ``flat_timing`` and its bad input
     - pass: setup +10.81 ps, hold +4.27 ps
     - pass: setup +5.02 ps, hold +3.10 ps
   * - ``ir_sum`` and its bad input
     - pass: worst 1.904% (VDD at ``u_bank1``)
     - pass: worst 1.701%
   * - ``floorplan_bank``, ``floorplan_index``
     - pass
     - pass
   * - ``floorplan_top``
     - fails the outline (1.518 to 1) and the spine segment (60.2%), the two rows of
       ``signoff/pending``
     - pass: spine segment 60.0%, SLVT 13.1% for the top and the block
   * - Scan shift, bank, index and top
     - pass (top 16 min)
     - pass (top 15 min)
   * - ``latency``, ``xprop``
     - pass
     - pass

``make signoff`` therefore ended with one failed step, revision A's floorplan check,
on the two listed misses. The sign-off runs took about 1 h 15 min from the last final
database. Both tops' ``record`` checks passed against the renewed power records
(``5b6872f``). Top B run 3's other figures were compared with run 1's record, within
2% (a slack within 20 ps). After the release run, ``signoff run signoff/b/ctr_pool.toml
-D rev=b --only size,routing,power,slack --record`` on run 3 renewed its setup, hold,
power and wire figures in ``signoff.csv``. Its cell area stays run 1's (4,415.7 um²
against run 3's 4,413.3 um²), since that run did not rewrite it.

The hand-offs of both revisions were built from these databases during the sign-off
step (``handoff.rst``).

Not checked in this run: the second and third mutant draws of the top and the index
(only the bank's were run, on its new bench), and no timing run read the hand-off
files.

First attempt
-------------

The first attempt ran a session earlier, on ``5430de4``. It did not complete: what
ran, what passed and what did not is below.

Checkout and build
~~~~~~~~~~~~~~~~~~

A fresh clone of ``5430de4`` (working tree clean) with ``build/`` a link to a new,
empty folder. ``make -j3 THREADS=8 ctr_pool-a-finish ctr_pool-b-finish`` built every
run from synthesis, three partitions and then two tops side by side on 15 cores.
``79df7d5`` was pulled into the checkout during the top runs; it changes only the
bank's bench configuration, its sign-off record and a run record, none of which is
an input of a stage (the stamps did not change).

.. list-table::
   :header-rows: 1

   * - Run
     - Final database (elapsed from the start at 23:41)
     - Against the earlier build
   * - ``ctr_bank``
     - 0 h 56 min
     - final database byte-identical (sha256 ``713a852b...``), so the frozen bank
       is rebuilt exactly from committed files
   * - ``ctr_index-a``
     - 1 h 27 min
     - byte-identical to run 13 (``4db9ea46...``)
   * - ``ctr_index-b``
     - 1 h 16 min
     - byte-identical to run 3 (``c7d9a315...``)
   * - ``ctr_pool-a``
     - 3 h 12 min (detailed routing 1 h 34 min beside the other top)
     - route, ECO and final databases byte-identical to run 15
       (``d43cfaf7...``)
   * - ``ctr_pool-b``
     - about 5 h 10 min (ECO stage 71 min)
     - route database byte-identical to run 1; this is run 2, below

Top revision B, run 2
~~~~~~~~~~~~~~~~~~~~~

Run 1's route stage left 5 M2 spacing markers at the banks' west edges, and its
ECO stage's reroute left 4 (``top_revision_b.rst``). Each was the M2 enclosure of a
VIA23 on the last M3 track before ``u_bank1``'s west edge (x 221.157 um): the M3
wire there keeps its spacing to the bank's M3 obstruction, but the via's M2
enclosure reaches x 221.171 um, 13 nm from the bank's M2 obstruction at 221.184 um.
The ECO stage (``flow/eco_vt.tcl``, ``5430de4``) now guards the edges of each
partition that a route-stage marker names: an M3 routing obstruction one pitch
(36 nm) wide along the west and east edges of ``u_bank0`` and ``u_bank1``, and every
net with an M3 wire or via inside a guard loses its wires with the marked nets
(7 nets here).

The router's first run stopped with DRT-1231 at the same skid register's
scan-enable pin as in run 1; the stage took that pin's net off and ran the router
again, which took 57.5 minutes: 815 violations after the first iteration, 736
after the third, then 11, 4, 4 and **0** (``router violations after the ECO's
reroute: 0``). The threshold ECO's figures on the route stage's extraction are
those of run 1: -26.8 ps setup before, +9.9 ps after, hold +8.5 ps, SLVT 13.1%.

A scratch rerun of the same ECO stage in the earlier build folder was killed by
the kernel for memory (the machine's 47 GB, beside the release build's two index
routes at 15.5 GB each), so run 2 in the release build is its only run.

Sign-off, revision A
~~~~~~~~~~~~~~~~~~~~

``make THREADS=8 signoff REV=a SIGNOFF_ARGS="-j 6 --release"`` ran as a whole once
top A had finished, beside top B's ECO stage (``--record`` cannot be joined with
``--release``; the first try with both stopped at once with SIGNOFF ERROR). It
ended with the failures below:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff_bank``
     - SIGNOFF FAIL, 26 passed; ``coverage`` (86.1% of branches against 90%) and
       ``mutants`` (15 of 30 against 26, 13 of 20 in control logic against 14)
       fail. At a release only the design's own bench counts, which for the bank
       was the top bench's workload run; the bank's own bench was an extra bench.
   * - ``signoff_index``
     - SIGNOFF PASS, 28 checks (12 min): setup +2.8 ps, hold +4.8 ps
   * - ``signoff_top``
     - SIGNOFF FAIL, 29 passed; only ``levels`` fails, because the bank's own run
       failed. Setup +13.2 ps, hold +7.0 ps, power 257.2 mW.
   * - ``flat_timing``, ``ir_sum`` and their bad inputs
     - pass
   * - ``floorplan_bank``, ``floorplan_index``
     - pass
   * - ``floorplan_top``
     - fails the outline and the spine segment, the two rows of ``signoff/pending``
   * - Scan shift on the three final netlists
     - pass (bank, index A, and the top in 11.5 minutes)
   * - ``latency``, ``xprop``
     - pass

The bank's own bench is now the design's bench (``79df7d5``,
``bench_first_pass.rst``).

Sign-off runs after the bench change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``79df7d5`` and ``9a94630`` (the pending list without revision B's router
row) pulled into the checkout, the sign-off command ran with ``--release`` on
each level, one run at a time and not as ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Level
     - Result
   * - ``ctr_bank``
     - SIGNOFF PASS, 28 checks: coverage 100% of lines and branches, mutants 30 of
       30 (20 of 20 in control logic), power 57.9 mW, setup +49.0 ps, hold +2.0 ps
   * - ``ctr_index-b`` (run 3)
     - SIGNOFF PASS, 28 checks
   * - ``ctr_pool-a`` (run 15)
     - SIGNOFF FAIL, 29 passed; only ``record`` fails: power 262.76 mW against the
       recorded 257.16 mW (2% allowed). DRC (52 min beside top B's run), levels and
       goals pass; setup +13.2 ps, hold +7.0 ps
   * - ``ctr_pool-b`` (run 2)
     - SIGNOFF FAIL, 30 passed; only ``record`` fails: power 263.04 mW against the
       recorded 257.44 mW. Routing (no marker), DRC, LVS, ``frozen``, levels and goals
       pass; setup +9.92 ps, hold +8.55 ps

The tops' power counts the banks' power from the banks' own runs, which rose by
1.4 mW each with the bank's own bench (57.9 mW against 56.5 mW), so the tops read
5.6 mW more than their recorded figures. The tops' records were not renewed after
the bank's change, which needs a ``--record`` run of each top of its own; that was
not run, so neither top passed at the release bars in this attempt.

Revision B's project checks, run one at a time in the release build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``floorplan_top`` (B)
     - fails the spine segment beside ``u_bank0``, 60.0% as printed, over 60%
       (the pending row); every other item passes
   * - ``floorplan_index`` (B)
     - pass
   * - Scan shift, index B and top B
     - pass (index B 3 items, top B 14 items)
   * - ``flat_timing`` (B) and its bad input
     - not run: flat timing reads top B's sign-off parasitics, which its run had
       not written yet (the first try failed on the missing files, as it must)
   * - ``ir_sum`` (B)
     - not run: it reads top B's sign-off drop

Not done
~~~~~~~~

- ``make signoff REV=b`` did not run as one command, and ``make signoff REV=a`` ran
  as one command only with the bank's old bench. Running them side by side would
  need each to keep its own bank sign-off folder and scan-shift folder; today they
  share both.
- The hand-off of revision A was not built again on top run 15, and revision B's
  is from run 1.
- The release build took about 5 h to the last final layout: both tops routed side
  by side on 15 cores (top A's detailed routing 1 h 34 min against about 1 h
  alone), and top B's ECO stage rerouted for 71 minutes. The edge guard in the ECO
  stage makes every build of top B route into the markers first; in top B's
  route stage it would save that hour. That was not tried.
