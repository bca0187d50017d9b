# Counter pool engine

The counter pool engine counts bytes and packets for four ingress pipelines of a
data-center switch. Each pipeline hands over one descriptor per cycle; the index
partition turns it into as many as four counter updates through a per-pipeline
profile, and the top merges, queues and steers up to 16 updates per cycle to 16
sub-banks in four bank partitions, where a read-add-write pipeline adds them to
2,048 pairs of 64-bit counters. Software reads and clears counters and writes
profiles over APB4. The block is implemented in ASAP7 at 1.0 GHz in three levels:
the top `ctr_pool`, one `ctr_index` partition and four copies of `ctr_bank`.

![Routed top, revision A (run 15): the index on the west, four banks, the top's logic in the channels and the edge strips](runs/ctr_pool-a_final.png)

![Routed top, revision B (runs 1 and 2, whose pictures are byte-identical): 8.640 um narrower, with the same pins](runs/ctr_pool-b_final.png)

The specification is in `doc/plan.rst` (design, pipeline, credit loops, resets,
floorplan and sizes), `doc/interface.rst` (ports and registers) and
`doc/design_review.rst` (review findings and what covers each). `doc/integration.rst` gives
the chip integrator the outline, pins, clocks, port budgets and power.

## Status

**RTL frozen. Release 1.0 is not made: its first release run (`runs/release.rst`) rebuilt
every level from an empty build folder, byte-identical where the earlier build had the
same inputs, and `signoff run --release` passed on the bank (with its own bench, now the design's
bench) and on both indexes. The two tops' release runs failed only the `record` check, on
power (262.8 and 263.0 mW against the recorded 257.2 and 257.4 mW): the banks' power
rose with the bank's own bench and the tops' records were not renewed. Every other
check passed on both tops, top B's routing, DRC and LVS included. `make signoff` did not
run as one command on the final configuration for either revision. The outline is 1.52 to 1, against the specification's
1.9 to 2.1.** The misses are listed in `signoff/pending`.

The RTL is frozen at commit `e10dcce` (the index's input registers on the free clock were
its last change). Later RTL changes need a reason from a report, a review or a failing
test. The head was changed after the freeze (`b8b5f28`, `b6ee801`) for the top's setup
miss at sign-off and changed back, since neither version placed better
(`runs/top_clock_tree.rst`, runs 3 and 4). The outline that the utilization targets give
is 319.680 x 209.520 um (66,979 um²), derived in `doc/plan.rst`, section "Outline at RTL
freeze"; revision A is built on a 317.952 x 209.520 um die (66,617 um²).

Revision A:

- `make THREADS=8 signoff SIGNOFF_ARGS="-j 6 --record"` on `da9b3e6`
  (`runs/make_signoff.rst`): SIGNOFF PASS on the bank (27 checks), index revision A (27)
  and the top's run 15 (29), and every project check passes except the top's floorplan
  check, which fails the outline and the spine segment (60.2% against 60%). The build
  folder was not empty, so this is not the release run.
- Top run 15 is run 14's flow with the tree stage's scan restitch by clock leaf
  (`b0a7430`). `make` rebuilt it from its floorplan, byte-identical to the scratch
  folder's run 15 (`runs/top_hold_buffers.rst`): setup +13.2 ps, hold +7.0 ps, clock slew
  36.7 ps at TT, static IR drop 1.27% (VDD) and 0.93% (VSS), 1,212 hold buffers (run 14:
  2,637), 426,702 um of wire, no router violations. Flat timing passes (+10.81 ps, hold
  +4.27 ps) and the summed IR drop passes (worst 1.87%).
- The bank (`b783d89`) and index run 13 are the signed-off partitions: bank setup
  +49.0 ps, hold +2.0 ps, IR drop 0.65% and 0.53%; index setup +2.8 ps, hold +4.8 ps,
  port-register skew 39.7 ps, clock slew 38.7 ps at TT, IR drop 0.21% and 0.30%. `make`
  rebuilt both on the current flow with byte-identical final databases.
- An outline of 1.9 to 1 was derived and tried at placement and not adopted
  (`runs/outline_trials.rst`): the best of three top placements read -151.4 ps after
  legalization with 34,975 routing-estimate overflow (run 14: -30.6 ps and a few
  hundred), and a fourth outline (361.152 x 183.600 um) -157.2 ps with 18,949. The design
  stays on run 14's outline.

Revision B (the east 8.640 um given up; `doc/integration.rst`, section "Revision B"):

- Index revision B run 3 (`da9b3e6`, `runs/index_route.rst`) is **signed off**: SIGNOFF
  PASS with 27 checks, setup +5.3 ps, hold +3.1 ps, port-register skew 31.2 ps, clock
  slew 54.2 ps at TT, IR drop 0.25% and 0.29%, utilization 46.7% (plan: at most 48%). Run
  2's 185 router violations came from an M5 strap pair 1.26 um from the east tables'
  read-data pins; the tables now keep revision A's place between the straps (one strap
  pitch west of the centre), and run 3 routed with none. Its ECO stage also buffers the
  last two data-slew pins (408.8 and 327.5 ps before) and one hold endpoint.
- Top revision B run 2 (`5430de4`, built in the release run's empty build folder;
  `runs/release.rst`): run 1's flow with an ECO step that guards the banks' edges. Run
  1's route stage left 5 M2 spacing markers at the banks' west edges, VIA23 enclosures
  on the last M3 track before the edge, and its ECO reroute 4. The ECO stage now lays a
  one-pitch M3 obstruction along the edges of each partition that a marker names and
  reroutes the nets inside it; the router ended at 0 violations. Its `--release` run passed 30 checks and
  failed only `record` (power 263.0 mW against 257.4 mW, after the bank's bench change):
  setup +9.92 ps, hold +8.55 ps, routing, DRC, LVS and `frozen` pass.
- Top revision B run 1 (`da9b3e6`, `runs/top_revision_b.rst`) ended SIGNOFF FAIL on
  those 4 markers alone, with setup +9.97 ps and hold +8.5 ps.
- The bank is the same routed database in both revisions (final database sha256
  `713a852b...`).
- `make handoff REV=b` built revision B's 27 hand-off files from those layouts
  (`runs/handoff.rst`); revision A's hand-off is from run 14 and was not rebuilt on run 15.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.000 ns, 5% OCV, 30 ps uncertainty | no negative slack | A: bank +49.0 ps (`b783d89`), index +2.8 ps (run 13), top +13.2 ps (run 15); flat +10.81 ps. B: index +5.3 ps (run 3), top +9.97 ps (run 1); flat +9.97 ps | `runs/make_signoff.rst`, `runs/index_route.rst`, `runs/top_revision_b.rst` |
| Hold at FF, 8 ps uncertainty | no negative slack | A: bank +2.0 ps, index +4.8 ps, top +7.0 ps (run 15); flat +4.27 ps, inside the banks. B: index +3.1 ps (run 3), top +8.5 ps (run 1); flat +3.10 ps | same, `scripts/flat_timing/run.sh` |
| Sustained rate | at least 99% of the peak | 100% (16,000 updates per 1,000 cycles, peak 16 per cycle) | bench `test=workload`, `runs/bench_first_pass.rst` |
| Latency, accepted to counter written | at most 11 cycles without contention | 10 from an empty queue and after a repaid conflict; 11 for the group that waited on a read-and-clear | `scripts/latency/run.sh` |
| Utilization | bank 54%, index 42% (48% in revision B) | bank 54.1%, index 43.3% (run 13), index B 46.7% (run 3) at sign-off | `runs/bank_backend.rst`, `runs/index_route.rst` |
| Channels between partitions | at most 12 um, 60% per segment | 10.368 and 10.800 um; the spine segment between bank 0 and the index holds 60.2% of cell area (A, top run 15, **miss**), 60.0% as printed, over 60% (top run 1, **miss**) (B) | `doc/plan.rst`, Floorplan, `scripts/check_floorplan.tcl` |
| Outline | 1.9 to 2.1 wide to tall, at most 67,000 um² | A 317.952 x 209.520 um, 1.518 to 1, 66,617 um²; B 309.312 x 209.520 um, 1.476 to 1, 64,807 um² (**miss**); 349.056 x 183.600 um (1.901 to 1) tried and not adopted | `runs/outline_trials.rst`, `scripts/check_floorplan.tcl` |
| SLVT share | at most 35% of cells, each level and the whole block | A: bank 13.1%, index 12.7%, top 13.0%, block 13.0%; B: index 13.1% (run 3), top 13.1%, block 13.1% (top run 1) | `scripts/check_floorplan.tcl` |
| Static IR drop | 0.8% in a partition, 2.2% in the top, 3% added | A: bank 0.65%, index 0.30%, top 1.27% (VDD) and 0.93% (VSS) (run 15); added at the partitions up to 1.87%. B: index 0.29% (run 3), top 1.06% and 0.96% (run 1); added up to 1.68% | `runs/ir_drop.rst`, `scripts/ir_sum/run.sh` |
| Clock slew | 60 ps at TT | A: bank 49.5 ps, index 38.7 ps, top 36.7 ps (run 15); B: index 54.2 ps (run 3), top 32.8 ps (run 1); port-register skew of the index 39.7 ps (A) and 31.2 ps (B) against 50 ps | `runs/bank_backend.rst`, `runs/index_route.rst`, `runs/top_clock_tree.rst` |
| DRC and LVS | clean | every signed-off level: clean in the checked windows, LVS passed (connectivity traced to the pins), no router violations; top revision B run 1: DRC and LVS pass, 4 router markers (**miss**) | the run records |
| Bench coverage and mutants (top) | 90% lines and branches; 85% and 70% of mutants | 98.5% lines, 97.6% branches, 90% and 95% | `runs/bench_first_pass.rst` |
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
