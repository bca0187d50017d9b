Hand-off views, revision A
==========================

``make THREADS=4 handoff REV=a`` on ``345d529`` built the hand-off of revision A
from the signed-off final databases: top run 14, the bank of ``b783d89`` and index
run 13. The run reused the netlists, parasitics and GDS that an earlier trial of the
same scripts had written from the same databases (their stamps match) and wrote the
abstracts, timing models and constraints again, in about five minutes. From an empty
hand-off folder the same build took 9.5 minutes in that trial.

The folder ``build/handoff-a`` holds 27 files: for each of ``ctr_pool``,
``ctr_bank`` and ``ctr_index`` the GDS, LEF, netlist, SPEF, Liberty at the slow,
typical and fast corners, and the SDC of the functional and shift modes, with
``manifest.txt`` naming every file's size and sha256, the commit and the source
databases::

    Hand-off of ctr_pool, revision a

    Commit 345d5294ec7f9649f559c5ce2df841761d259448, working tree dirty (4 paths):
    ...
    Sources (sha256, file)
      aa2b8f6dfbe30a773e5ca71acacc8e6a53b48ee64394940e3733f544842ae5a1  build/ctr_pool-a/6_final.odb
      713a852ba56ae105ff0dfdf99cd812f77bb4c328d0f3736f2f574ea87ef12f77  build/ctr_bank/6_final.odb
      f130b72b03afe48fe0e9725d04bf6944bdd4c89c6331c7a5a743d967518b67bc  build/ctr_index-a/6_final.odb

The dirty paths were records and documents, not flow or constraints. The top's GDS
(174 MB) holds the top with both partitions' layouts, each cell once. The kit has
one set of extraction rules, so each level has one SPEF for all three corners, as
the manifest says.

In the trial, OpenSTA read the hand-off files alone and gave the sign-off runs'
figures: top +0.32 ps setup and +10.38 ps hold, bank +48.0 and +2.0 ps, index +4.7 and
+4.8 ps. The index's setup differs from sign-off's +2.8 ps on a port path, because the
hand-off's SDC refers port delays to one register for all corners, and sign-off picks
it in each corner's session.

Bad inputs that stopped the build: a fast Liberty equal to the slow one, a truncated
SPEF, a missing SDC, an extra file, a partition GDS of another revision inside the top,
and a missing database (``make handoff REV=b`` stops at once, since revision B's top
is not built).

Not checked: any timing run that joins the hand-off views with a chip.

Revision B
----------

``make THREADS=4 handoff REV=b`` on ``6244cb0`` (working tree clean) built the
hand-off of revision B from an empty hand-off folder in 11 minutes: the 27 files
of revision A's list, from top revision B run 1 (not signed off: 4 router
markers, ``runs/top_revision_b.rst``), the bank of ``b783d89`` (final database
sha256 ``713a852b...``, the same as revision A's) and index revision B run 3.
The hand-off of revision A was not built again on top run 15, and OpenSTA was not
run on revision B's hand-off files.

Release 1.0
-----------

In the second release run's checkout (``f70567b``, working tree clean), once both
tops had finished, ``make THREADS=4 handoff REV=a`` and then ``REV=b`` built both
hand-offs from empty hand-off folders, beside the sign-off runs: 27 files each with a
manifest, in 11 and 12 minutes. Their sources are the release's final databases:

.. list-table::
   :header-rows: 1

   * - Hand-off
     - Top
     - Bank
     - Index
   * - Revision A
     - run 15, ``d43cfaf7...``
     - ``713a852b...``
     - run 13, ``4db9ea46...``
   * - Revision B
     - run 3, ``a0971644...``
     - ``713a852b...``
     - run 3, ``c7d9a315...``

OpenSTA was not run on these hand-off files, so their figures rest on the same
scripts as the trial above, not on a new comparison with sign-off.

Timing read back from the release's hand-offs
---------------------------------------------

``scripts/handoff/readback.sh`` (``make handoff-readback REV=a``) times each level of a
hand-off in OpenSTA from the hand-off's own netlist, SPEF and functional SDC, the top
with its partitions' Liberty views from the same hand-off, and only the kit's cell and
memory Liberty beside them: setup at SS and hold at FF, one corner a session, clock-gate
and recovery checks on, as sign-off times them. A level passes where every logic cell
links (fillers and taps have no Liberty), no register clock pin is unclocked, and the
worst slack is not negative and within 5 ps of the figure on record in
``runs/signoff.csv``. It ran on copies of the release 1.0 hand-offs (the manifests name
``f70567b`` and the databases in the table above), about half a minute a revision:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, read back (sign-off)
     - Hold at FF, read back (sign-off)
   * - top A (run 15)
     - +12.33 ps (+13.24)
     - +6.99 ps (+6.99)
   * - index A (run 13)
     - +4.67 ps (+2.82)
     - +4.84 ps (+4.84)
   * - top B (run 3)
     - +5.02 ps (+5.02)
     - +8.32 ps (+8.32)
   * - index B (run 3)
     - +6.90 ps (+5.26)
     - +3.10 ps (+3.10)
   * - bank
     - +48.04 ps (+48.98)
     - +1.99 ps (+1.99)

Both revisions passed 6 of 6. The indexes' setup differs on port paths, as in the trial
above. The bad input, the top's SDC without its derates
(``tests/cases/handoff_readback_no_derate.sed``), read +26.98 ps of setup and +13.55 ps of
hold on top A and failed both, so ``--bad`` passed on each revision.

What it does not see: it compares each level's worst slack only. Read with the
partitions' fast views at SS, top A gave +13.24 ps of setup, within the tolerance, since
its worst path (``u_sched.u_head.want[174]`` into the head's data clock gate) lies inside
the top and the views enter it only through their pin loads; that the slow views read
0.91 ps below sign-off and the fast views equal to it was not traced further. Drivers
without parasitics are counted and not judged: 301 at top A, 151 at index A and 102 at
the bank, among them loadless tree loads (``clkload*``) and ports held by case analysis.

Hand-off of revision A on the extracted partition views
-------------------------------------------------------

After the release run on extracted partition views (``release.rst``), ``make handoff
REV=a`` built revision A's hand-off from that build's final databases: top run 16
(``def50c0d...``), the bank (``713a852b...``) and index run 13 (``4db9ea46...``), 27 files
with a manifest (it names ``edecb89``, with this record's documents and records not yet
committed). Its partition views are the ones that the view step writes, timed on
the hand-off's own SPEF. ``make handoff-readback REV=a`` then read it back against
``runs/signoff.csv``, whose top figures had been renewed from run 16:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, read back (sign-off)
     - Hold at FF, read back (sign-off)
   * - top A (run 16)
     - +5.96 ps (+5.96)
     - +9.49 ps (+9.49)
   * - index A (run 13)
     - +4.67 ps (+2.82)
     - +4.84 ps (+4.84)
   * - bank
     - +48.04 ps (+48.98)
     - +1.99 ps (+1.99)

6 of 6 passed, and the bad input (the top's SDC without its derates) read +56.89 ps of
setup on the top and failed, so ``--bad`` passed. Top A's read-back now equals its
sign-off figures, where release 1.0's read +12.33 ps against +13.24. No hand-off was
built from top B run 4, which is not signed off.

