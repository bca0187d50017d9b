# Counter pool engine

The counter pool engine counts bytes and packets for four ingress pipelines of a
data-center switch. Each pipeline hands over one descriptor per cycle; the index
partition turns it into as many as four counter updates through a per-pipeline
profile, and the top merges, queues and steers up to 16 updates per cycle to 16
sub-banks in four bank partitions, where a read-add-write pipeline adds them to
2,048 pairs of 64-bit counters. Software reads and clears counters and writes
profiles over APB4. The block is implemented in ASAP7 at 1.0 GHz in three levels:
the top `ctr_pool`, one `ctr_index` partition and four copies of `ctr_bank`.

![Routed top, revision A (run 16): the index on the west, four banks, the top's logic in the channels and the edge strips](runs/ctr_pool-a_final.png)

![Routed top, revision B (run 4): 8.640 um narrower, with the same pins](runs/ctr_pool-b_final.png)

The specification is in `doc/plan.rst` (design, pipeline, credit loops, resets,
floorplan and sizes), `doc/interface.rst` (ports and registers) and
`doc/design_review.rst` (review findings and what covers each). `doc/integration.rst` gives
the chip integrator the outline, pins, clocks, port budgets and power.

## Status

**Revision A is signed off on partition views timed on extracted parasitics; revision B's
top is not, and release 1.1 is not made** (`runs/release.rst`, `runs/partition_views.rst`).
Each partition's timing views are written from its final layout and timed on that
layout's extracted parasitics (`6_final.spef`, which the finish stage writes); the view
step stops when a routed database has none. In one session, a clean checkout of `4bcfab3`
with an empty build folder ran `make -j3 THREADS=8 signoff REV="a b" SIGNOFF_ARGS="-j 6
--release"`:

- The bank, index A (run 13) and index B (run 3) came out byte-identical to release 1.0's
  final databases; only their views changed. The bank's final database (sha256
  `713a852b...`) is the frozen bank of both revisions.
- Both tops were built again on the new views: top A run 16 and top B run 4.
- **SIGNOFF PASS at the release bars** on the bank, index A, index B and top A run 16.
- **Top B run 4 fails sign-off on port skew**: 63.7 ps at SS and 52.4 ps at TT against
  50 ps, at the first register of the top's scan chain 10, which hangs on a gated clock's
  leaf 63.7 ps ahead of the other port registers' mean. It is listed in
  `signoff/pending`; the release run, made before that row, read SIGNOFF FAIL.
- Flat timing passes: setup +0.86 ps (A) and +0.61 ps (B), hold +4.26 and +3.10 ps. The
  summed IR drop passes: worst 1.90% (A) and 1.70% (B).
- Revision A's hand-off was built from top run 16, and `make handoff-readback REV=a` read
  it back 6 of 6, the top equal to its sign-off figures (`runs/handoff.rst`). None was
  built from top B run 4.
- Both tops' floorplan checks fail on `signoff/pending` rows: the spine segment between
  bank 0 and the index holds 60.5% (A) and 60.6% (B) of cell area against 60%, and
  revision A's outline is 1.518 to 1 against 1.9 to 2.1. `make signoff REV=a` ends with
  one failed step and `make signoff REV=b` with two.

The RTL is frozen at commit `e10dcce` (the index's input registers on the free clock were
its last change). Later RTL changes need a reason from a report, a review or a failing
test. The head was changed after the freeze (`b8b5f28`, `b6ee801`) for the top's setup
miss at sign-off and changed back, since neither version placed better
(`runs/top_clock_tree.rst`, runs 3 and 4). The outline that the utilization targets give
is 319.680 x 209.520 um (66,979 um²), derived in `doc/plan.rst`, section "Outline at RTL
freeze"; revision A is built on a 317.952 x 209.520 um die (66,617 um²).

Release 1.0 (`runs/release.rst`) signed off both revisions with top A run 15 and top B
run 3, on views timed on placement estimates. Work on release 1.0's layouts, whose
records stay in `runs/`:

- The index-to-merge hold class (`runs/top_hold_buffers.rst`), read on sign-off's
  extraction of top run 15: the lane data left the index about 13 ps after the merge
  registers' hold requirement at FF, and 200 of the 268 paths carried 215 hold buffers.
  A later clock on the index's lane registers alone would rebuild both indexes and both
  tops, and was not run.
- An ECO step that takes out the hold buffers that the extracted wires show unneeded was
  tried on run 15's routed database (102 buffers out, the spine segment at 59.8%). Its
  reroute left one M2 violation at `u_bank0`'s edge, so the step stays off
  (`HOLD_RECOVERY_RUNS` is empty).
- An outline of 1.9 to 1 was tried at placement and not adopted
  (`runs/outline_trials.rst`): the best of three top placements read -151.4 ps after
  legalization with 34,975 routing-estimate overflow.
- `make handoff-readback` timed each level of release 1.0's hand-offs alone in OpenSTA,
  within 5 ps of the sign-off figures (`runs/handoff.rst`).
- Mutant draws 2 and 3 (`runs/bench_first_pass.rst`): the index's reach 29 and 30 of 30;
  the top's stay below the bars, on the banks' update queues.

Revision B gives up the east 8.640 um (`doc/integration.rst`, section "Revision B"). Its
index run 3 is signed off with utilization 46.7% (plan: at most 48%); the tables keep
revision A's place between the index's M5 straps (`runs/index_route.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.000 ns, 5% OCV, 30 ps uncertainty | no negative slack | A: bank +49.0 ps, index +2.8 ps (run 13), top +6.0 ps (run 16); flat +0.86 ps. B: index +5.3 ps (run 3), top +0.6 ps (run 4); flat +0.61 ps | `runs/release.rst`, `runs/partition_views.rst` |
| Hold at FF, 8 ps uncertainty | no negative slack | A: bank +2.0 ps, index +4.8 ps, top +9.5 ps (run 16); flat +4.26 ps, inside bank 1. B: index +3.1 ps (run 3), top +5.8 ps (run 4); flat +3.10 ps, inside the index | `runs/partition_views.rst`, `scripts/flat_timing/run.sh` |
| Sustained rate | at least 99% of the peak | 100% (16,000 updates per 1,000 cycles, peak 16 per cycle) | bench `test=workload`, `runs/bench_first_pass.rst` |
| Latency, accepted to counter written | at most 11 cycles without contention | 10 from an empty queue and after a repaid conflict; 11 for the group that waited on a read-and-clear | `scripts/latency/run.sh` |
| Utilization | bank 54%, index 42% (48% in revision B) | bank 54.1%, index 43.3% (run 13), index B 46.7% (run 3) at sign-off | `runs/bank_backend.rst`, `runs/index_route.rst` |
| Channels between partitions | at most 12 um, 60% per segment | 10.368 and 10.800 um; the spine segment between bank 0 and the index holds 60.5% of cell area in A (top run 16) and 60.6% in B (top B run 4) (**miss**) | `doc/plan.rst`, Floorplan, `scripts/check_floorplan.tcl`, `runs/partition_views.rst` |
| Outline | 1.9 to 2.1 wide to tall, at most 67,000 um² | A 317.952 x 209.520 um, 1.518 to 1, 66,617 um²; B 309.312 x 209.520 um, 1.476 to 1, 64,807 um² (**miss**); 349.056 x 183.600 um (1.901 to 1) tried and not adopted | `runs/outline_trials.rst`, `scripts/check_floorplan.tcl` |
| SLVT share | at most 35% of cells, each level and the whole block | A: bank 13.1%, index 12.7%, top 12.8%, block 12.9% (top run 16); B: index 13.1% (run 3), top 12.6%, block 12.9% (top B run 4) | `scripts/check_floorplan.tcl` |
| Static IR drop | 0.8% in a partition, 2.2% in the top, 3% added | A: bank 0.65%, index 0.30%, top 1.30% (VDD) and 1.03% (VSS) (run 16). B: index 0.29% (run 3), top 1.11% and 1.00% (run 4). Added at the partitions: worst 1.90% (A) and 1.70% (B) | `runs/partition_views.rst`, `scripts/ir_sum/run.sh` |
| Clock slew and port skew | 60 ps at TT; port-register skew 50 ps | A: bank 49.5 ps, index 38.7 ps, top 42.1 ps (run 16); B: index 54.2 ps (run 3), top 49.0 ps (run 4). Port-register skew: index 39.7 ps (A) and 31.2 ps (B), top A 25.6 ps, top B 63.7 ps at SS (**miss**, `signoff/pending`) | `runs/partition_views.rst`, `runs/index_route.rst` |
| DRC and LVS | clean | every level of both revisions, top A run 16 and top B run 4 included: clean in the checked windows, LVS passed (connectivity traced to the pins), no router violations | `runs/partition_views.rst` |
| Bench coverage and mutants (top) | 90% lines and branches; 85% and 70% of mutants | 98.5% lines, 97.6% branches, 90% and 95% in the sign-off draw; the draws of `--seed 2` (80%, **miss**) and `--seed 3` (65% of control logic, **miss**) fall below the bars, on the banks' update queues | `runs/bench_first_pass.rst` |
| Cells | about 111,000 placed | bank 11,930 routed (x 4, `b783d89`), index 27,964 routed (run 13), top 30,301 routed (run 14): 105,985 | `runs/bank_backend.rst`, `runs/index_route.rst`, `runs/top_clock_tree.rst` |

Each figure names the run that gave it; the run table in `runs/README.rst` gives the
commit of each run.

## Building

Tools are the machine's: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. The
project also needs the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. Make `build/` a link to a folder under `/var/cache`
before the first run.

```
make synth                 # every level
make ctr_bank-place        # one run through placement: synth, floorplan, pdn, place
make place                 # every run through placement
make check-latency check-xprop check-scan-ctr_bank
signoff run signoff/ctr_bank.toml              # a level's sign-off
signoff run signoff/b/ctr_pool.toml -D rev=b   # revision B of the top
make handoff REV=a         # hand-off views of the finished runs of a revision
make handoff-readback REV=a   # the hand-off timed alone, against the recorded sign-off slack
```

Stages rerun when the content of their inputs changes, not their dates.

## Tests

The test command is `make ci`, which `.ci/run` calls after installing what it uses.
It runs `signoff run --only lock,design,bench` on every level with coverage and
mutants at the top, the bank's flow through placement, `signoff run --early` on every
level, the latency check, scan shift through the bank's chains, and the floorplan
check on the placed bank and on two bad inputs (a pin off its edge, every cell in SLVT)
that must fail. It took about 8 minutes on 15 cores from an empty build folder.

## Project checks

`signoff` measures most targets. The project's own scripts cover the rest:

| Script | Checks |
|---|---|
| `scripts/check_floorplan.tcl` | utilization, pin sides, layers and order, memory orientation and keep-outs, partition origins on the site, track and row grids, channel widths and segment budgets, placement legality, supplies, scan chains, the die's aspect and area, the SLVT share of each level and of the whole block, and every top pin against the pin map |
| `scripts/latency/run.sh` | accepted to counter written, from an empty queue, after a conflict and after a read-and-clear |
| `scripts/xprop/run.sh` | no control output unknown after reset (Icarus, four-state, on the RTL as written) |
| `scripts/scan_shift/run.sh` | a pattern shifted through every chain of a netlist, at 100 MHz |
| `scripts/flat_timing/run.sh` | setup at SS and hold at FF in both modes across the levels, from every level's final netlist and extracted parasitics (OpenSTA) |
| `scripts/handoff/readback.sh` | each level of a hand-off timed alone in OpenSTA from its own netlist, SPEF, SDC and partition views with only the kit's Liberty beside them: every logic cell linked, every register clocked, and setup at SS and hold at FF within 5 ps of the figures on record (`make handoff-readback REV=a`) |
| `scripts/ir_sum/run.sh` | the top's drop at each partition plus the partition's own drop, per net, against 3%; fails if the top's run gave a partition no power |

Each has a bad input in `tests/cases/` on which it fails. No SDC limits the slew on clock
paths, so there is no clock-slew script of our own; the sign-off command's clock check
measures it.

`make signoff` builds every level of revision A to GDS and runs `scripts/signoff.sh`: the
sign-off command on the bank and the index side by side, then on the top beside the
checks of the final layouts, then flat timing and the summed IR drop on the sign-off
runs' files. `make signoff REV=b` does the same for revision B, and `make signoff
REV="a b"` builds both and signs them off side by side. Each revision keeps its sign-off
runs in `build/signoff/rev-REV` and its checks in `build/checks/rev-REV`. The summary
counts only SIGNOFF PASS as passed. A `--record` run rewrites `runs/signoff.csv`, so with
`--record` in `SIGNOFF_ARGS` the revisions run one after the other.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ctr_pkg.sv` sets the sizes |
| `tb/` | the top bench and behavioral models of the two memories |
| `model/` | the transaction-level reference model used by the bench |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level files |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/cases/` | project checks and their bad inputs |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | run table, run records and layout pictures |
