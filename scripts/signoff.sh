#!/usr/bin/env bash
# Sign-off of one revision: the sign-off command on every level, then the project's own checks
#   scripts/signoff.sh [REV]     REV is a (default) or b; make signoff builds the layouts first
# SIGNOFF_ARGS adds options to each run of the sign-off command, such as "-j 7 --record".
# Every step runs; the script fails at the end if any step failed or a level is not signed off.
set -u -o pipefail
cd "$(dirname "$0")/.."

rev=${1:-a}
case "$rev" in
  a|b) ;;
  *) echo "usage: $0 [a|b]"; exit 2 ;;
esac
out=build/checks/signoff-$rev
mkdir -p "$out"
passed=0
failed=0
open=0
summary=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    summary+=("PASS  $name ($((SECONDS - start)) s)")
  else
    failed=$((failed + 1))
    summary+=("FAIL  $name ($((SECONDS - start)) s), see $out/$name.log")
  fi
  echo "${summary[-1]}"
  tail -1 "$out/$name.log" | sed 's/^/      /'
}

# The command's verdict is its last line; only SIGNOFF PASS counts as passed, and OPEN (every
# failure on the pending list) is counted apart.
signoff_step() {
  local name=$1
  shift
  local start=$SECONDS
  # shellcheck disable=SC2086
  signoff run "$@" ${SIGNOFF_ARGS:-} > "$out/$name.log" 2>&1
  local verdict
  verdict=$(grep -E '^SIGNOFF [A-Z]+' "$out/$name.log" | tail -1)
  case "$verdict" in
    "SIGNOFF PASS"*) passed=$((passed + 1)); summary+=("PASS  $name ($((SECONDS - start)) s)") ;;
    "SIGNOFF OPEN"*) open=$((open + 1)); summary+=("OPEN  $name: $verdict") ;;
    *) failed=$((failed + 1)); summary+=("FAIL  $name: ${verdict:-no verdict}, see $out/$name.log") ;;
  esac
  echo "${summary[-1]}"
}

floorplan_check() {
  LEVEL=$1 REV=$2 ODB=build/$3/6_final.odb STAGE=final openroad -exit -no_init scripts/check_floorplan.tcl
}

# The sign-off command, a level at a time, partitions first
signoff_step signoff_bank signoff/ctr_bank.toml
signoff_step signoff_index signoff/ctr_index.toml -D rev=$rev
# Revision B's top is held to revision A's pins by a configuration of its own
top_config=signoff/ctr_pool.toml
[ "$rev" = b ] && top_config=signoff/b/ctr_pool.toml
signoff_step signoff_top $top_config -D rev=$rev

# Project checks on the final layouts
# A check's --bad mode passes when its bad input is rejected
step flat_timing bash scripts/flat_timing/run.sh $rev
step flat_timing_bad_input bash scripts/flat_timing/run.sh $rev --bad
step ir_sum bash scripts/ir_sum/run.sh $rev
step ir_sum_bad_input bash scripts/ir_sum/run.sh $rev --bad
step floorplan_bank floorplan_check ctr_bank "" ctr_bank
step floorplan_index floorplan_check ctr_index $rev ctr_index-$rev
step floorplan_top floorplan_check ctr_pool $rev ctr_pool-$rev
for run in ctr_bank ctr_index-$rev ctr_pool-$rev; do
  step scan_shift_$run env STAGE=6_final bash scripts/scan_shift/run.sh $run
done
step latency bash scripts/latency/run.sh
step xprop bash scripts/xprop/run.sh

echo
printf '%s\n' "${summary[@]}"
echo "signoff $rev: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
