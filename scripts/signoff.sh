#!/usr/bin/env bash
# Sign-off of a revision: the sign-off command on every level, then the project's own checks
#   scripts/signoff.sh [REV...]    REV is a (default) or b; make signoff builds the layouts first
# With both revisions named, each runs in a process of its own, side by side, and the script
# fails if either fails. SIGNOFF_ARGS adds options to each run of the sign-off command, such as
# "-j 6 --release". A run with --record rewrites runs/signoff.csv, so revisions with --record
# run one after the other.
# Each revision writes its sign-off runs under build/signoff/rev-REV (the levels check of its
# top reads its partitions' runs there) and its own checks under build/checks/rev-REV, so that
# the bank, which both revisions share, is judged in each revision's folder.
# Every step runs; the script fails at the end if any step failed or a level is not signed off.
set -u -o pipefail
cd "$(dirname "$0")/.."

revs=("$@")
[ ${#revs[@]} -eq 0 ] && revs=(a)
for rev in "${revs[@]}"; do
  case "$rev" in
    a|b) ;;
    *) echo "usage: $0 [a|b]..."; exit 2 ;;
  esac
done

if [ ${#revs[@]} -gt 1 ]; then
  pids=()
  for rev in "${revs[@]}"; do
    mkdir -p build/checks/rev-$rev
    if [[ " ${SIGNOFF_ARGS:-} " == *" --record "* ]]; then
      bash "$0" "$rev" > build/checks/rev-$rev/signoff.log 2>&1
      pids+=(0)
    else
      bash "$0" "$rev" > build/checks/rev-$rev/signoff.log 2>&1 &
      pids+=($!)
    fi
  done
  status=0
  for i in "${!revs[@]}"; do
    if [ "${pids[$i]}" != 0 ]; then
      wait "${pids[$i]}" || status=1
    fi
    echo "== revision ${revs[$i]} (build/checks/rev-${revs[$i]}/signoff.log)"
    sed -n '/^== summary/,$p' build/checks/rev-${revs[$i]}/signoff.log
    tail -1 build/checks/rev-${revs[$i]}/signoff.log | grep -q ' 0 open, 0 failed$' || status=1
  done
  exit $status
fi

rev=${revs[0]}
runs=build/signoff/rev-$rev
out=build/checks/rev-$rev
rm -rf "$out/steps"
mkdir -p "$out/steps" "$runs"
export SIGNOFF_RUNS=$runs CHECKS_OUT=$out

# A step writes its log and a one-line result; steps in the same phase run side by side.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" > "$out/steps/$name"
  else
    echo "FAIL  $name ($((SECONDS - start)) s), see $out/$name.log" > "$out/steps/$name"
  fi
  cat "$out/steps/$name"
}

# The command's verdict is its last line; only SIGNOFF PASS counts as passed, and OPEN (every
# failure on the pending list) is counted apart.
signoff_step() {
  local name=$1 run=$2
  shift 2
  local start=$SECONDS
  # shellcheck disable=SC2086
  signoff run "$@" --out "$runs/$run" ${SIGNOFF_ARGS:-} > "$out/$name.log" 2>&1
  local verdict
  verdict=$(grep -E '^SIGNOFF [A-Z]+' "$out/$name.log" | tail -1)
  case "$verdict" in
    "SIGNOFF PASS"*) echo "PASS  $name ($((SECONDS - start)) s)" ;;
    "SIGNOFF OPEN"*) echo "OPEN  $name: $verdict" ;;
    *) echo "FAIL  $name: ${verdict:-no verdict}, see $out/$name.log" ;;
  esac > "$out/steps/$name"
  cat "$out/steps/$name"
}

floorplan_check() {
  LEVEL=$1 REV=$2 ODB=build/$3/6_final.odb STAGE=final openroad -exit -no_init scripts/check_floorplan.tcl
}

# Checks that read only the final layouts and the RTL, one after another
layout_checks() {
  step floorplan_bank floorplan_check ctr_bank "" ctr_bank
  step floorplan_index floorplan_check ctr_index $rev ctr_index-$rev
  step floorplan_top floorplan_check ctr_pool $rev ctr_pool-$rev
  for run in ctr_bank ctr_index-$rev ctr_pool-$rev; do
    step scan_shift_$run env STAGE=6_final bash scripts/scan_shift/run.sh $run
  done
  step latency bash scripts/latency/run.sh
  step xprop bash scripts/xprop/run.sh
}

# Phase 1: the partitions' sign-off, side by side
signoff_step signoff_bank ctr_bank signoff/ctr_bank.toml &
signoff_step signoff_index ctr_index-$rev signoff/ctr_index.toml -D rev=$rev &
wait

# Phase 2: the top's sign-off, whose levels check reads the partitions' runs, beside the
# checks of the final layouts. Revision B's top is held to revision A's pins by a
# configuration of its own.
top_config=signoff/ctr_pool.toml
[ "$rev" = b ] && top_config=signoff/b/ctr_pool.toml
signoff_step signoff_top ctr_pool-$rev $top_config -D rev=$rev -D signoff_runs=$runs &
layout_checks &
wait

# Phase 3: checks on the sign-off runs' netlists, parasitics and drop maps.
# A check's --bad mode passes when its bad input is rejected.
step flat_timing bash scripts/flat_timing/run.sh $rev
step flat_timing_bad_input bash scripts/flat_timing/run.sh $rev --bad
step ir_sum bash scripts/ir_sum/run.sh $rev
step ir_sum_bad_input bash scripts/ir_sum/run.sh $rev --bad

echo
echo "== summary, revision $rev"
order="signoff_bank signoff_index signoff_top flat_timing flat_timing_bad_input ir_sum
       ir_sum_bad_input floorplan_bank floorplan_index floorplan_top scan_shift_ctr_bank
       scan_shift_ctr_index-$rev scan_shift_ctr_pool-$rev latency xprop"
passed=0
open=0
failed=0
for name in $order; do
  if [ -f "$out/steps/$name" ]; then
    line=$(cat "$out/steps/$name")
  else
    line="FAIL  $name: no result"
  fi
  echo "$line"
  case "$line" in
    PASS*) passed=$((passed + 1)) ;;
    OPEN*) open=$((open + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
echo "signoff $rev: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
