#!/usr/bin/env bash
# Latency from descriptor transfer to counter write, on the RTL
#   scripts/latency/run.sh          the checkout's RTL
#   scripts/latency/run.sh --bad    a copy with tests/cases/latency_bank_stage.patch applied, which must fail
# Scratch files go under $CHECKS_OUT (default build/checks).
set -u
cd "$(dirname "$0")/../.."

PLANNED=10
LIMIT=11
case_file=tests/cases/latency_bank_stage.patch

passed=0
failed=0
broken=0
result() {
  echo "$1 $2${3:+ ($3)}"
  if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# A check that could not run fails in either mode
missing() {
  result FAIL "$1" "$2"
  broken=1
}

# In the bad mode the measured checks must fail, and nothing may be missing
finish() {
  if [ "$mode" = bad ]; then
    caught=$failed
    total=$((passed + failed))
    passed=0
    failed=0
    if [ $broken -eq 1 ]; then
      result FAIL bad_input_rejected "the run was incomplete"
    elif [ $caught -gt 0 ]; then
      result PASS bad_input_rejected "$caught of $total checks failed on $case_file"
    else
      result FAIL bad_input_rejected "every check passed on $case_file"
    fi
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

mode=good
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  *) echo "usage: $0 [--bad]"; exit 2 ;;
esac

# Tools and sources
for tool in verilator jq patch; do
  if ! command -v $tool > /dev/null; then
    missing tool_$tool "not found"
    finish
  fi
done
rtl_files=$(jq -r '.files[]' design.json) || { missing design_json "unreadable"; finish; }
for file in $rtl_files tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_64x256.sv \
            scripts/xprop/ICGx1_ASAP7_75t_R.v scripts/latency/latency_tb.sv; do
  if [ ! -f "$file" ]; then
    missing source "missing $file"
    finish
  fi
done

# Scratch copy of the RTL; the bad case patches the copy only
build=${CHECKS_OUT:-build/checks}/latency/$mode
rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"
if [ "$mode" = bad ]; then
  if [ ! -f "$case_file" ]; then
    missing bad_case "missing $case_file"
    finish
  fi
  if ! patch -s -p1 -d "$build" < "$case_file"; then
    missing bad_case "$case_file does not apply"
    finish
  fi
fi
sources=$(for file in $rtl_files; do echo "$build/$file"; done)

# Build and run
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module latency_tb -Mdir "$build/obj" -o latency_tb \
  $sources tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_64x256.sv \
  scripts/xprop/ICGx1_ASAP7_75t_R.v scripts/latency/latency_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/latency_tb" ]; then
  tail -20 "$build/build.log"
  missing build "verilator failed, see $build/build.log"
  finish
fi
result PASS build

timeout 600 "$build/obj/latency_tb" > "$build/sim.log" 2>&1
status=$?
grep -E "^(FIGURE|CASE|GROUPS|ERROR)" "$build/sim.log"
if [ $status -ne 0 ]; then
  missing simulation "exit $status, see $build/sim.log"
fi

figure() {
  sed -n "s/^FIGURE $1 \(-\?[0-9]\+\)$/\1/p" "$build/sim.log" | tail -1
}
case_field() {
  sed -n "s/^CASE $1 .* $2 \(-\?[0-9]\+\)\( .*\)\?$/\1/p" "$build/sim.log" | tail -1
}

# Bench health
errors=$(grep -c '^ERROR' "$build/sim.log")
groups=$(sed -n 's/^GROUPS sent \([0-9]*\) left_head \([0-9]*\) .*/\1 \2/p' "$build/sim.log")
if [ -z "$groups" ]; then
  missing bench_complete "no GROUPS line"
else
  set -- $groups
  if [ "$errors" -eq 0 ] && [ "$1" -gt 0 ] && [ "$1" -eq "$2" ]; then
    result PASS bench_complete "$1 groups, every update written"
  else
    result FAIL bench_complete "$errors errors, $1 groups sent, $2 left the head"
  fi
fi

# Empty queue: the planned figure, which the interface states
empty=$(figure latency_empty_cycles)
if [ -z "$empty" ] || [ "$empty" -lt 0 ]; then
  missing latency_empty_planned "no result"
elif [ "$empty" -eq $PLANNED ]; then
  result PASS latency_empty_planned "worst $empty, planned $PLANNED"
else
  result FAIL latency_empty_planned "worst $empty, planned $PLANNED"
fi

# Every case against the limit, after the stalls before it are repaid
for name in empty conflict read_clear; do
  worst=$(figure latency_${name}_cycles)
  typical=$(figure latency_${name}_typical_cycles)
  if [ -z "$worst" ] || [ "$worst" -lt 0 ]; then
    missing latency_${name}_limit "no result"
  elif [ "$worst" -le $LIMIT ]; then
    result PASS latency_${name}_limit "worst $worst, typical $typical, limit $LIMIT"
  else
    result FAIL latency_${name}_limit "worst $worst, typical $typical, limit $LIMIT"
  fi
done

# One closed input cycle per stall
for name in conflict read_clear; do
  stalls=$(case_field $name stalls)
  closed=$(case_field $name closed_cycles)
  if [ -z "$stalls" ] || [ -z "$closed" ]; then
    missing payback_$name "no result"
  elif [ "$stalls" -gt 0 ] && [ "$closed" -eq "$stalls" ]; then
    result PASS payback_$name "$stalls stalls, $closed closed cycles"
  else
    result FAIL payback_$name "$stalls stalls, $closed closed cycles"
  fi
done

finish
