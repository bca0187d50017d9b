#!/usr/bin/env bash
# Checks of every landing: bench, coverage and mutants, the bank's flow through
# placement, early sign-off of every level, and the floorplan and scan targets.
set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
threads=${THREADS:-8}
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -15 "$out/$name.log" | sed 's/^/      /'
  fi
}

# A step that must fail, and say why
step_fails() {
  local name=$1
  local says=$2
  shift 2
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL  $name: passed on a bad input"
  elif grep -q "$says" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "PASS  $name: fails on its bad input ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: failed without '$says'"
    tail -15 "$out/$name.log" | sed 's/^/      /'
  fi
}

floorplan_check() {
  LEVEL=$1 REV=$2 ODB=$3 STAGE=place CASE=${4:-} openroad -exit -no_init scripts/check_floorplan.tcl
}

# The bank's flow runs beside the function checks
make THREADS="$threads" ctr_bank-place ctr_index-a-synth ctr_pool-a-synth > "$out/flow.log" 2>&1 &
flow=$!

step function_top signoff run signoff/ctr_pool.toml --only lock,design,bench,coverage,mutants --out "$out/pool_function"
step function_bank signoff run signoff/ctr_bank.toml --only lock,design,bench --out "$out/bank_function"
step function_index signoff run signoff/ctr_index.toml --only lock,design,bench --out "$out/index_function"

flow_result() {
  wait $flow
  local status=$?
  tail -40 "$out/flow.log"
  return $status
}
step flow_bank_to_placement flow_result
step early_bank signoff run signoff/ctr_bank.toml --early build/ctr_bank/4_place.odb --out "$out/bank_early"
step early_index signoff run signoff/ctr_index.toml --early build/ctr_index-a/1_synth.v --out "$out/index_early"
step early_top signoff run signoff/ctr_pool.toml --early build/ctr_pool-a/1_synth.v --out "$out/pool_early"
step latency bash scripts/latency/run.sh
step latency_bad_input bash scripts/latency/run.sh --bad
step scan_shift_bank bash scripts/scan_shift/run.sh ctr_bank
step floorplan_bank floorplan_check ctr_bank "" build/ctr_bank/4_place.odb
step_fails floorplan_bad_input "FAIL  pins/all" floorplan_check ctr_bank "" build/ctr_bank/4_place.odb tests/cases/floorplan_bad_pin.tcl
step_fails floorplan_slvt_bad_input "FAIL  slvt/level" floorplan_check ctr_bank "" build/ctr_bank/4_place.odb tests/cases/floorplan_slvt_share.tcl

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
