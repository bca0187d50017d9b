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

The specification is in `doc/plan.rst` (design, pipeline, credit loops, resets,
floorplan and sizes), `doc/interface.rst` (ports and registers) and
`doc/design_review.rst` (review findings and what covers each). `doc/integration.rst` gives
the chip integrator the outline, pins, clocks, port budgets and power.

## Status

**RTL frozen; revision A signed off at every level, on an outline of 1.52 to 1 that misses
the specification's 1.9 to 2.1 (listed in `signoff/pending`).** The RTL is frozen at commit `e10dcce` (the index's input
registers on the free clock were its last change). Later RTL changes need a reason from
a report, a review or a failing test. The head was changed after the freeze (`b8b5f28`, `b6ee801`) for the top's setup miss at
sign-off and changed back, since neither version placed better (`runs/top_clock_tree.rst`,
runs 3 and 4). The outline that the utilization targets give is
319.680 x 209.520 um (66,979 um²), derived in `doc/plan.rst`, section "Outline at RTL
freeze"; revision A is built on a 317.952 x 209.520 um die (66,617 um²).

- An outline of 1.9 to 1 was derived from the first pass's final cell areas (banks
  95.040 x 79.920 um, index 134.784 x 170.640 um, die 349.056 x 183.600 um, 64,087 um²)
  and tried at placement with the routing estimate (`runs/outline_trials.rst`). The index
  placed without overflow once its fetch return was selected per table column and its
  outer channels narrowed (886 overflow before), and the bank without overflow. The top
  did not: three placements with the head and its sequencer at the west end of the row
  channel missed, the best at -151.4 ps after legalization with 34,975 overflow (run 14:
  -30.6 ps and a few hundred), and a fourth outline with lower banks and taller strips
  (361.152 x 183.600 um) read -157.2 ps with 18,949 overflow. The outline was not adopted and the design stays
  on run 14's; the RTL change and the index's channels stay out of it.
- The top's pins are placed from a committed pin map (`flow/ctr_pool/pin_map.csv`, written
  by `scripts/pin_map.tcl`), which the index's pipeline pins follow too. Top run 14's
  pins match it; the flow with it was run to the floorplan only (`f188a8b`).
- The floorplan check now also reads the die's outline, the SLVT share of every level and
  of the whole block, and every top pin against the pin map. On run 14's final layouts:
  SLVT 13.1% (bank), 12.7% (index), 12.4% (top) and 12.8% for the block; outline 1.518 to 1
  (fails).
- `make handoff REV=a` builds the hand-off views of revision A from the signed-off
  databases (`runs/handoff.rst`). Revision B's top is signed off with
  `signoff/b/ctr_pool.toml`, which holds its pins and pin order to revision A's final top.
- Run 14's 2,637 hold buffers were traced (`runs/top_hold_buffers.rst`): 1,452 feed scan
  inputs between registers of different clock-gate leaves, and 123 sit between the
  index's lane outputs and the merge registers. The top's tree stage now stitches its
  chains again by clock leaf (`b0a7430`). Run 15, run 14 rebuilt with it in a scratch
  folder, needed 594 and 615 hold buffers at the tree and route stages (run 14: 718 and
  1,919) and passed its route gate at -18.6/+12.0 ps (run 14: -22.9/+12.0).
- The bank rebuilt on the current flow gave a final database byte-identical to the
  signed-off one (`b783d89`).

- The partitions' supply pins now lie at the top's drop points, and the top's M8 straps
  drop onto them every 4.914 um (`runs/ir_drop.rst`), for the static IR drop.
- `ctr_bank` is routed, streamed to GDS and **signed off** with those pins: `signoff run
  signoff/ctr_bank.toml` ended SIGNOFF PASS with 27 checks (`b783d89`, kept by
  `e4080f7`): setup +49.0 ps, hold +2.0 ps, IR drop 0.65% (VDD) and 0.53% (VSS) fed at
  the new pins.
- `ctr_index-a` is routed, streamed to GDS and **signed off**: `signoff run
  signoff/ctr_index.toml` ended SIGNOFF PASS with 27 checks on run 13, which is run 12's
  layout with the new pins (`runs/ir_drop.rst`, `runs/index_route.rst`): setup +2.8 ps,
  hold +4.8 ps, port-register skew 39.7 ps, clock slew 38.7 ps at TT, IR drop 0.21% and
  0.30%.
- `ctr_pool-a` run 15 is the signed-off top: run 14's flow with the tree stage's scan
  restitch by clock leaf (`b0a7430`), built from its floorplan in a scratch folder by
  running each stage's script with the Makefile's settings, on views written from the
  signed-off partition databases (`runs/top_hold_buffers.rst`). It routed with no router
  violations, and `signoff run signoff/ctr_pool.toml` ended **SIGNOFF PASS** with 28 checks (the lock check does not
  apply outside the checkout; it passes here). Setup
  +13.2 ps, hold +7.0 ps, clock slew 36.7 ps at TT, static IR drop 1.27% (VDD) and 0.93% (VSS). It holds 1,212 hold
  buffers against run 14's 2,637, and 426,702 um of wire against 494,052 um. Because it
  was not built by `make`, `build/ctr_pool-a` still holds run 14, and `make` rebuilds the
  top from its floorplan. The project's checks ran on it one at a time, not through
  `make signoff`: flat timing passes (+10.81 ps, hold +4.27 ps), the summed IR drop passes
  (worst 1.87%), scan shift passes, and the floorplan check fails the outline (1.518 to 1)
  and the spine segment beside bank 0 (60.2%).
- `ctr_pool-a` run 14 is routed with no router violations, streamed to GDS and **signed
  off**: `signoff run signoff/ctr_pool.toml` ended SIGNOFF PASS with 29 checks
  (`runs/top_clock_tree.rst`, run 14). Setup +0.32 ps, hold +10.38 ps, clock slew 38.0 ps
  at TT (run 13: 74.0 ps at one register that the clock-gate split had left 54 um from its
  leaf buffer), static IR drop 1.30% (VDD) and 0.98% (VSS) against 2.2%. Its tree stage
  splits each clock gate into copies beside its registers and gives far registers of a
  leaf buffers of their own; its threshold ECO closes the last setup miss on clock paths
  and flop flavours.
- `make signoff` ran as a whole on run 14 (`runs/make_signoff.rst`): the three levels'
  sign-off runs pass, and of the project's checks only the floorplan check of the top
  fails, on the spine's budget (62.7% against 60%; the gate copies and their trees add
  clock cells there). Flat timing passes (+0.32 ps, hold +4.01 ps), the summed IR drop
  passes at every partition (worst 1.87% on VDD at bank 1 against 3%), scan shift passes
  on all three levels (15,248 flops in the top's 13 chains), and latency and xprop pass.
  The command ended with 14 steps passed and 1 failed, in 66 minutes.
- `ctr_index-b` (revision B) is routed and streamed to GDS in its run 2
  (`runs/index_route.rst`), with 185 router violations at the tables' read-data pins and
  hold at -25.7 ps in its ECO stage; its sign-off command was not run. The revision B top
  is not built.

The sign-off command has no open item on revision A. `signoff/pending` lists the project's
two misses: the outline's aspect and the spine's budget, both from the top's floorplan
check. Each figure below names the run
that gave it; the run table in `runs/README.rst` gives the commit of each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.000 ns, 5% OCV, 30 ps uncertainty | no negative slack | bank +49.0 ps (`b783d89`), index +2.8 ps (run 13), top +13.2 ps (run 15; run 14 +0.32 ps) at sign-off; flat +10.81 ps (top run 15) | `runs/bank_backend.rst`, `runs/index_route.rst`, `runs/top_clock_tree.rst` |
| Hold at FF, 8 ps uncertainty | no negative slack | bank +2.0 ps (`b783d89`), index +4.8 ps (run 13), top +7.0 ps (run 15; run 14 +10.38 ps) at sign-off; flat +4.27 ps, inside the banks (top run 15) | same, `scripts/flat_timing/run.sh` |
| Sustained rate | at least 99% of the peak | 100% (16,000 updates per 1,000 cycles, peak 16 per cycle) | bench `test=workload`, `runs/bench_first_pass.rst` |
| Latency, accepted to counter written | at most 11 cycles without contention | 10 from an empty queue and after a repaid conflict; 11 for the group that waited on a read-and-clear | `scripts/latency/run.sh` |
| Utilization | bank 54%, index 42% (48% in revision B) | bank 54.1% and index 43.3% (run 12; run 13 is its layout) at sign-off | `runs/bank_backend.rst`, `runs/index_route.rst` |
| Channels between partitions | at most 12 um, 60% per segment | 10.368 and 10.800 um; the spine segment between bank 0 and the index holds 60.2% of cell area (top run 15, open; run 14 62.7%) | `doc/plan.rst`, Floorplan, `scripts/check_floorplan.tcl` |
| Outline | 1.9 to 2.1 wide to tall, at most 67,000 um² | 317.952 x 209.520 um, 1.518 to 1, 66,617 um² (top run 14, **miss**); 349.056 x 183.600 um (1.901 to 1) tried and not adopted, best top placement -151.4 ps and 34,975 overflow | `runs/outline_trials.rst`, `scripts/check_floorplan.tcl` |
| SLVT share | at most 35% of cells, each level and the whole block | bank 13.1% (`b783d89`), index 12.7% (run 13), top 13.0% (run 15), block 13.0%, on the final layouts | `scripts/check_floorplan.tcl` |
| Static IR drop | 0.8% in a partition, 2.2% in the top, 3% added | fed at the top's drop points: bank 0.65% (`b783d89`), index 0.30% (run 13), top 1.27% on VDD and 0.93% on VSS (run 15; run 14 1.30% and 0.98%) at sign-off; added at the partitions up to 1.87% (top run 15) | `runs/ir_drop.rst`, `runs/bank_backend.rst`, `scripts/ir_sum/run.sh` |
| Clock slew | 60 ps at TT | bank 49.5 ps (`b783d89`), index 38.7 ps (run 13); top 36.7 ps (run 15; run 14 38.0 ps); index port-register skew 39.7 ps against 50 ps (run 13) | `runs/bank_backend.rst`, `runs/index_route.rst`, `runs/top_clock_tree.rst` |
| DRC and LVS | clean | bank clean (`b783d89`); index clean in the checked windows with no router violations (run 13); top clean in the checked windows, LVS passed (connectivity traced to the pins), no router violations (run 14) | `runs/bank_backend.rst`, `runs/index_route.rst`, `runs/top_clock_tree.rst` |
| Bench coverage and mutants (top) | 90% lines and branches; 85% and 70% of mutants | 98.5% lines, 97.6% branches, 90% and 95% | `runs/bench_first_pass.rst` |
| Cells | about 111,000 placed | bank 11,930 routed (x 4, `b783d89`), index 27,964 routed (run 13), top 30,301 routed (run 14): 105,985 | `runs/bank_backend.rst`, `runs/index_route.rst`, `runs/top_clock_tree.rst` |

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
sign-off command on the bank, the index and the top, then the scripts above on the final
layouts. `make signoff REV=b` does the same for revision B. The summary counts only
SIGNOFF PASS as passed.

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
