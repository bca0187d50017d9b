#!/usr/bin/env bash
# Four-state Icarus run of ctr_pool from an unknown state
#   scripts/xprop/run.sh          the checkout's RTL
#   scripts/xprop/run.sh --bad    a copy with tests/cases/xprop_credit_reset.patch applied, which must fail
# Scratch files go under $CHECKS_OUT (default build/checks).
set -u
cd "$(dirname "$0")/../.."

case_file=tests/cases/xprop_credit_reset.patch
bench_checks="ready_after_sweep apb_id apb_staging read_clear apb_errors
              xprop_pipe_ready xprop_scan_out xprop_pready xprop_pslverr xprop_prdata"

passed=0
failed=0
broken=0
caught=0
result() {
  echo "$1 $2${3:+ ($3)}"
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    case "$2" in xprop_*) caught=$((caught + 1)) ;; esac
  fi
}

# A check that could not run fails in either mode
missing() {
  result FAIL "$1" "$2"
  broken=1
}

# In the bad mode an unknown-output check must fail, and nothing may be missing
finish() {
  if [ "$mode" = bad ]; then
    passed=0
    failed=0
    if [ $broken -eq 1 ]; then
      result FAIL bad_input_rejected "the run was incomplete"
    elif [ $caught -gt 0 ]; then
      result PASS bad_input_rejected "$caught unknown-output checks failed on $case_file"
    else
      result FAIL bad_input_rejected "no unknown output on $case_file"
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
for tool in iverilog vvp yosys jq patch; do
  if ! command -v $tool > /dev/null; then
    missing tool_$tool "not found"
    finish
  fi
done
rtl_files=$(jq -r '.files[]' design.json) || { missing design_json "unreadable"; finish; }
models="tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_64x256.sv scripts/xprop/ICGx1_ASAP7_75t_R.v"
for file in $rtl_files $models scripts/xprop/xprop_tb.sv; do
  if [ ! -f "$file" ]; then
    missing source "missing $file"
    finish
  fi
done

# Scratch copy of the RTL; the bad case patches the copy only
build=${CHECKS_OUT:-build/checks}/xprop/$mode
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

# Icarus on the RTL as written
if iverilog -g2012 -o "$build/xprop.vvp" -s xprop_tb $sources $models scripts/xprop/xprop_tb.sv \
     > "$build/iverilog.log" 2>&1; then
  result PASS icarus_accepts_rtl
  source_kind=rtl
else
  first=$(grep -m1 -E 'error|sorry' "$build/iverilog.log")
  result FAIL icarus_accepts_rtl "$(grep -c ': error:' "$build/iverilog.log") errors, first: $first"

  # Fall back to the RTL lowered by yosys, kept hierarchical in names only.
  # Its processes become mux trees, so an unknown select spreads further than
  # in the RTL's if statements; an unknown found here is confirmed in the RTL.
  yosys -q -l "$build/lower.log" -p "read_verilog -sv -lib $models;
    read_slang $(echo $sources); hierarchy -top ctr_pool; proc; memory -nomap; opt_clean;
    write_verilog -noattr $build/ctr_pool_lowered.v" > /dev/null 2>&1
  if [ $? -ne 0 ] || [ ! -s "$build/ctr_pool_lowered.v" ]; then
    missing lowering "yosys failed, see $build/lower.log"
    finish
  fi
  if ! iverilog -g2012 -o "$build/xprop.vvp" -s xprop_tb "$build/ctr_pool_lowered.v" $models \
       scripts/xprop/xprop_tb.sv > "$build/iverilog_lowered.log" 2>&1; then
    missing icarus_lowered "iverilog failed, see $build/iverilog_lowered.log"
    finish
  fi
  source_kind=lowered
fi
echo "simulating the $source_kind design"

timeout 600 vvp -n "$build/xprop.vvp" > "$build/sim.log" 2>&1
status=$?
grep -E '^(first unknown|NOTE|ERROR)' "$build/sim.log"
if [ $status -ne 0 ] || ! grep -q '^DONE' "$build/sim.log"; then
  missing simulation "exit $status or no end, see $build/sim.log"
fi

for name in $bench_checks; do
  line=$(grep -m1 -E "^(PASS|FAIL) $name( |$)" "$build/sim.log")
  if [ -z "$line" ]; then
    missing "$name" "no result line"
    continue
  fi
  verdict=${line%% *}
  rest=${line#* }
  detail=${rest#"$name"}
  detail=${detail# (}
  detail=${detail%)}
  result "$verdict" "$name" "$detail, $source_kind"
done

finish
