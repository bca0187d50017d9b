#!/usr/bin/env bash
# Timing read back from a hand-off: each level's netlist, SPEF and functional SDC, and the top
# with its partitions' Liberty views from the same hand-off, timed in OpenSTA with only the kit's
# cell and memory Liberty beside them, setup at SS and hold at FF
#   scripts/handoff/readback.sh [a|b]         build/handoff-REV against runs/signoff.csv
#   scripts/handoff/readback.sh [a|b] --bad   the top's SDC edited by
#                                             tests/cases/handoff_readback_no_derate.sed, which must fail
# A level passes where every logic cell links, every register is clocked, the slack is not
# negative and it is within TOLERANCE_PS of the sign-off figure recorded for the level's run.
set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# The hand-off's SDC refers each port delay to one register for all corners, where sign-off
# picks it in each corner's session; the trial of the first hand-off read the index's setup
# 1.9 ps apart from sign-off's for that reason.
TOLERANCE_PS=5.0

rev=a
mode=good
while [ $# -gt 0 ]; do
  case "$1" in
    a | b) rev=$1 ;;
    --bad) mode=bad ;;
    *) echo "usage: $0 [a|b] [--bad]"; exit 2 ;;
  esac
  shift
done

handoff=build/handoff-$rev
case_file=tests/cases/handoff_readback_no_derate.sed
out=$handoff/work/readback-$mode
record=runs/signoff.csv
passed=0
failed=0
caught=0
broken=0
result() {
  echo "$1 $2${3:+ ($3)}"
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

declare -A run_of=([ctr_pool]=ctr_pool-$rev [ctr_index]=ctr_index-$rev [ctr_bank]=ctr_bank)
for tool in sta awk timeout; do
  command -v $tool > /dev/null || { result FAIL tool_$tool "not found"; broken=1; }
done
for level in ctr_pool ctr_index ctr_bank; do
  for file in $level.v $level.spef $level.func.sdc ${level}_slow.lib ${level}_fast.lib; do
    [ -s $handoff/$level/$file ] || { result FAIL inputs/$level "missing $handoff/$level/$file"; broken=1; }
  done
done
[ -s $record ] || { result FAIL inputs/record "missing $record"; broken=1; }
[ "$mode" = good ] || [ -s $case_file ] || { result FAIL inputs/bad_case "missing $case_file"; broken=1; }

if [ $broken -eq 0 ]; then
  rm -rf "$out"
  mkdir -p "$out"
  for level in ctr_pool ctr_index ctr_bank; do
    for corner in SS FF; do
      extra=()
      if [ "$mode" = bad ] && [ $level = ctr_pool ]; then
        sed -f $case_file $handoff/$level/$level.func.sdc > "$out/$level.func.sdc"
        if cmp -s $handoff/$level/$level.func.sdc "$out/$level.func.sdc"; then
          result FAIL bad_case "$case_file changes nothing in $handoff/$level/$level.func.sdc"
          broken=1
        fi
        extra=(RB_SDC=$out/$level.func.sdc)
      fi
      env "${extra[@]}" RB_CORNER=$corner RB_LEVEL=$level RB_HANDOFF=$handoff \
        timeout 1800 sta -no_init -no_splash -threads 1 -exit scripts/handoff/readback.tcl \
        > "$out/$level.$corner.log" 2>&1 &
    done
  done
  wait

  for level in ctr_pool ctr_index ctr_bank; do
    run=${run_of[$level]}
    for corner in SS FF; do
      log=$out/$level.$corner.log
      figure=$([ $corner = SS ] && echo setup_slack_ns || echo hold_slack_ns)
      check=$([ $corner = SS ] && echo setup || echo hold)/$level
      value() { awk -v key="$1" '$1 == key {print $NF; exit}' "$log"; }
      slack=$(awk '$1 == "SLACK" {print $3; exit}' "$log")
      unlinked=$(value UNLINKED)
      unclocked=$(value UNCLOCKED)
      unannotated=$(value UNANNOTATED)
      signed=$(awk -F, -v run="$run" -v figure="$figure" '$1 == run && $2 == figure {printf "%.2f", $3 * 1000}' $record)
      if grep -q '^ERROR' "$log" || [ -z "$slack" ] || [ -z "$unlinked" ] || [ -z "$unclocked" ]; then
        result FAIL "$check" "the session did not finish, see $log"
        broken=1
      elif [ -z "$signed" ]; then
        result FAIL "$check" "no $figure of $run in $record"
        broken=1
      elif [ "$unlinked" -ne 0 ] || [ "$unclocked" -ne 0 ]; then
        result FAIL "$check" "$unlinked logic cells without Liberty, $unclocked unclocked register pins, see $log"
      elif awk -v a="$slack" -v b="$signed" -v t=$TOLERANCE_PS 'BEGIN {d = a - b; exit !(a >= 0 && d <= t && d >= -t)}'; then
        result PASS "$check" "$slack ps, sign-off $signed ps; $unannotated drivers without parasitics"
      else
        result FAIL "$check" "$slack ps, sign-off $signed ps, tolerance $TOLERANCE_PS ps"
        caught=$((caught + 1))
      fi
    done
  done
fi

if [ "$mode" = bad ]; then
  passed=0
  failed=0
  if [ $broken -eq 1 ]; then
    result FAIL bad_input_rejected "the run was incomplete"
  elif [ $caught -gt 0 ]; then
    result PASS bad_input_rejected "$caught figures off on $case_file"
  else
    result FAIL bad_input_rejected "every figure agreed on $case_file"
  fi
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
