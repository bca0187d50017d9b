``make signoff`` on the first pass
==================================

``make THREADS=8 signoff`` ran as a whole on ``5f719ed``, in the build folder that
the earlier runs had left. Every level's stamps matched the commit, so nothing was
rebuilt, and ``scripts/signoff.sh a`` ran every step in 1 h 25 min, beside two
layout runs. It ended with 10 steps passed, 2 open and 3 failed:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff_bank``
     - SIGNOFF PASS (4 min)
   * - ``signoff_index``
     - SIGNOFF OPEN, 24 passed; open: routing, drc, lvs, clocks
   * - ``signoff_top``
     - SIGNOFF OPEN, 26 passed; open: ir, slack, electrical, levels
   * - ``flat_timing``
     - fails: setup -13.83 ps at SS in func mode (11 endpoints), hold
       -0.16 ps at FF in both modes (``u_sched.u_head.triple[32]`` into
       ``triple[36]``'s scan input); 22 of 25 items pass
   * - ``ir_sum``
     - fails at every bank, 6.41 to 7.94% against 3%; 7 of 15 items pass
   * - ``floorplan_top``
     - fails ``channels/budget``: the spine beside bank 0 holds 60.7% against
       60%
   * - ``flat_timing``, ``ir_sum`` with bad inputs
     - pass (each bad input is rejected)
   * - ``floorplan_bank``, ``floorplan_index``
     - pass
   * - Scan shift on the three final netlists
     - pass (the top: 13 chains, 15,248 flops)
   * - ``latency``, ``xprop``
     - pass

The failures are those that the pending list and the top's record already
gave for the top's run 6 on the index's run 9. The index's run 11 and the top's
runs 7 and 8 came after this run, and ``make signoff`` was not repeated on them;
their sign-off runs and the project's checks ran one at a time
(``runs/index_route.rst``, ``runs/top_clock_tree.rst``).

``make signoff`` on the top's run 11
------------------------------------

Every level was rebuilt from an empty build folder in this pass's last
session, each by its own make target: the bank, the index's run 12 and the top's run 11.
``SIGNOFF_ARGS="-j 7" make THREADS=8 signoff`` then ran as a whole on
``bf71a8e``. Its build step reran only the index's ECO stage, whose script had
changed since the index was built; the stage wrote the same database, so
nothing after it was rebuilt. ``scripts/signoff.sh a`` ran every step in about
1 h 10 min, beside one layout run, and ended with 12 steps passed, 1 open and 2
failed:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff_bank``
     - SIGNOFF PASS (5 min)
   * - ``signoff_index``
     - SIGNOFF PASS (8 min)
   * - ``signoff_top``
     - SIGNOFF OPEN, 29 passed; open: ir
   * - ``flat_timing``
     - pass, 25 of 25 items: setup +0.82 ps at SS, hold +6.77 ps at FF
   * - ``ir_sum``
     - fails at every bank, up to 7.94% against 3%; passes at the index
   * - ``floorplan_top``
     - fails ``channels/budget``: the spine segment between bank 0 and the
       index holds 60.8% against 60%
   * - ``flat_timing``, ``ir_sum`` with bad inputs
     - pass (each bad input is rejected)
   * - ``floorplan_bank``, ``floorplan_index``
     - pass
   * - Scan shift on the three final netlists
     - pass (the top: 13 chains, 15,248 flops)
   * - ``latency``, ``xprop``
     - pass

The next commit (``e532b64``) only restructures the ECO script. Rerun in
scratch folders on the index's and the top's routed databases, it wrote
byte-identical databases; ``make signoff`` was not repeated on it.

Top run 13: the steps one at a time
-----------------------------------

On top run 13 (``6c22241``) the steps of ``scripts/signoff.sh a`` were run one
at a time rather than as one ``make signoff``, in the same order of levels:
the bank's and the index's sign-off runs (both SIGNOFF PASS, 27 checks), the
top's (SIGNOFF OPEN, 28 passed, the clock slew at one pin open), flat timing and the
summed IR drop with their bad inputs (pass), the floorplan check on the three
final databases (the top fails the spine's budget at 62.6%), scan shift on
the three final netlists, latency and xprop (pass). Figures are in
``top_clock_tree.rst``.

``make signoff`` on the top's run 14
------------------------------------

``SIGNOFF_ARGS="-j 7 --record" make THREADS=8 signoff`` ran as a whole on
``9b8ad54``, in the build folder in which the top's run 14 had just been
built (``make THREADS=8 ctr_pool-a-finish``). Every level's stamps matched the
commit, so its build step rebuilt nothing, and ``scripts/signoff.sh a`` ran
every step in 66 minutes, alone on the machine. It ended with 14 steps
passed, none open and 1 failed:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff_bank``
     - SIGNOFF PASS (5 min)
   * - ``signoff_index``
     - SIGNOFF PASS (9 min)
   * - ``signoff_top``
     - SIGNOFF PASS, 29 checks (34 min, 33 of them in DRC)
   * - ``flat_timing``
     - pass, 25 of 25 items: setup +0.32 ps at SS, hold +4.01 ps at FF
   * - ``ir_sum``
     - pass, 15 of 15 items: worst 1.87% on VDD at bank 1 against 3%
   * - ``floorplan_top``
     - fails ``channels/budget``: the spine segment between bank 0 and the
       index holds 62.7% against 60%
   * - ``flat_timing``, ``ir_sum`` with bad inputs
     - pass (each bad input is rejected)
   * - ``floorplan_bank``, ``floorplan_index``
     - pass
   * - Scan shift on the three final netlists
     - pass (the top: 13 chains, 15,248 flops, 9 min)
   * - ``latency``, ``xprop``
     - pass

The sign-off command passes on every level of revision A. The one failure is
the project's own budget for the spine (``top_clock_tree.rst``, runs 14 and
14b).

``make signoff`` on the top's run 15
------------------------------------

``make THREADS=8 signoff SIGNOFF_ARGS="-j 6 --record"`` ran as a whole on
``da9b3e6``, after ``make`` had rebuilt the top's run 15 from its floorplan
(``runs/top_hold_buffers.rst``). The index's floorplan script had changed for
revision B, and every stage of a level reads its level's files, so the build step
rebuilt index revision A from its floorplan (55 minutes): its floorplan database
came out byte-identical, and so did its final database, whose stamp left the
views and the top as they were. ``scripts/signoff.sh a`` then ran
every step in about 66 minutes, beside revision B's layout runs, and ended with
14 steps passed and 1 failed; ``--record`` wrote every level's figures again,
and they equal the recorded ones.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff_bank``
     - SIGNOFF PASS, 27 checks (6 min): setup +49.0 ps, hold +2.0 ps
   * - ``signoff_index``
     - SIGNOFF PASS, 27 checks (9 min): setup +2.8 ps, hold +4.8 ps
   * - ``signoff_top``
     - SIGNOFF PASS, 29 checks (36 min): setup +13.2 ps, hold +7.0 ps
   * - ``flat_timing`` and its bad input
     - pass, 25 of 25 items
   * - ``ir_sum`` and its bad input
     - pass
   * - ``floorplan_bank``, ``floorplan_index``
     - pass
   * - ``floorplan_top``
     - fails the outline (1.518 to 1 against 1.9 to 2.1) and the spine segment
       between ``u_bank0`` and the index (60.2% against 60%), the two rows of
       ``signoff/pending``
   * - Scan shift on the three final netlists
     - pass
   * - ``latency``, ``xprop``
     - pass

This is the first ``make signoff`` of revision A in which every level's sign-off
command passes; the build folder was not empty, so it is not the release run.
