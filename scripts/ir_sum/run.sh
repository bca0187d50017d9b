#!/usr/bin/env bash
# Static IR drop of the top and of each partition, added up at every partition instance of the top
#   scripts/ir_sum/run.sh [a|b]          the top's sign-off run of that revision, under $SIGNOFF_RUNS (default build/signoff)
#   scripts/ir_sum/run.sh --top DIR      another run of the top, such as tests/cases/ir_sum/synthetic_top
#   scripts/ir_sum/run.sh ... --bad      copies of the top's files edited by each case below, which must fail
set -u
cd "$(dirname "$0")/../.."

# Case file, and the item that it must fail
bad_cases="tests/cases/ir_sum_power_zero.sed power/u_bank1
           tests/cases/ir_sum_drop_over.sed drop/u_bank2/VDD"
runs=${SIGNOFF_RUNS:-build/signoff}
partitions="ctr_bank ctr_index"
top_files="power/instances.tsv ir/VDD.tcl ir/VSS.tcl ir/VDD.voltage.csv ir/VSS.voltage.csv"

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

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

mode=good
rev=a
top=""
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) mode=bad ;;
    a | b) rev=$1 ;;
    --top) top=${2:-}; shift ;;
    *) echo "usage: $0 [a|b] [--top DIR] [--bad]"; exit 2 ;;
  esac
  shift
done
top=${top:-$runs/ctr_pool-$rev}

for tool in awk jq sed grep cmp; do
  if ! command -v $tool > /dev/null; then
    missing tool_$tool "not found"
    finish
  fi
done

# Readers
limit() {
  awk '/^\[/ {section = $0}
       section == "[limits]" && $1 == "ir_drop_pct" && $2 == "=" {print $3; exit}' "$1" 2> /dev/null
}
supply() {
  sed -n 's/^set ::so::volts "\([0-9.]*\)"$/\1/p' "$1" 2> /dev/null | head -1
}
# Watts that the IR run gave one instance
watts() {
  grep -m1 '^set ::so::watts ' "$1" 2> /dev/null | grep -oE "\"$2\" \"[^\"]*\"" | head -1 | awk -F'"' '{print $4}'
}
# Worst drop in volts over every row of a voltage file, or over one instance's rows
worst_drop() {
  awk -F, -v net=$2 -v volts=$3 -v instance="${4:-}" '
    NR == 1 {next}
    {name = $1; gsub(/\\/, "", name)}
    instance != "" && name != instance {next}
    {drop = (net == "VDD") ? volts - $6 : $6
     if (rows == 0 || drop > worst) worst = drop
     rows++}
    END {if (rows) printf "%.6f\n", worst}' "$1" 2> /dev/null
}
percent() {
  awk -v volts=$1 -v supply=$2 'BEGIN {printf "%.3f", 100 * volts / supply}'
}

# Limits of each level
top_limit=$(limit signoff/ctr_pool.limits.toml)
if [ -z "$top_limit" ]; then
  missing limits/ctr_pool "no ir_drop_pct in signoff/ctr_pool.limits.toml"
  finish
fi
declare -A part_limit part_run
for master in $partitions; do
  part_limit[$master]=$(limit signoff/$master.limits.toml)
  if [ -z "${part_limit[$master]}" ]; then
    missing limits/$master "no ir_drop_pct in signoff/$master.limits.toml"
    finish
  fi
done
part_run[ctr_bank]=$runs/ctr_bank
part_run[ctr_index]=$runs/ctr_index-$rev

# Each partition's own run, read once: supply, power and worst drop on each net
declare -A part_supply part_power part_drop
read_partition() {
  local master=$1
  local run=${part_run[$master]}
  local file net
  case "${part_supply[$master]:-}" in
    "") ;;
    -) broken=1; return 1 ;;
    *) return 0 ;;
  esac
  part_supply[$master]=-
  for file in report.json ir/VDD.tcl ir/VDD.voltage.csv ir/VSS.voltage.csv; do
    if [ ! -s $run/$file ]; then
      missing run/$master "missing $run/$file"
      return 1
    fi
  done
  part_power[$master]=$(jq -r '.figures.power_mw // empty' $run/report.json 2> /dev/null)
  if [ -z "${part_power[$master]}" ]; then
    missing run/$master "no power_mw in $run/report.json"
    return 1
  fi
  local volts=$(supply $run/ir/VDD.tcl)
  if [ -z "$volts" ]; then
    missing run/$master "no supply in $run/ir/VDD.tcl"
    return 1
  fi
  for net in VDD VSS; do
    part_drop[$master,$net]=$(worst_drop $run/ir/$net.voltage.csv $net $volts)
    if [ -z "${part_drop[$master,$net]}" ]; then
      missing run/$master "no rows in $run/ir/$net.voltage.csv"
      return 1
    fi
  done
  part_supply[$master]=$volts
}

# The sums for one run of the top
judge() {
  local dir=$1
  local file instance master net volts power top_drop total
  for file in $top_files; do
    if [ ! -s "$dir/$file" ]; then
      missing inputs "missing $dir/$file"
      return
    fi
  done
  volts=$(supply $dir/ir/VDD.tcl)
  if [ -z "$volts" ]; then
    missing supply "no supply in $dir/ir/VDD.tcl"
    return
  fi

  # Partition instances, as the top's power table lists them
  local found=$(awk -F'\t' -v names=" $partitions " 'NR > 1 && index(names, " " $2 " ") {print $1, $2}' $dir/power/instances.tsv)
  if [ -z "$found" ]; then
    missing partitions "no instance of $partitions in $dir/power/instances.tsv"
    return
  fi

  while read -r instance master; do
    read_partition $master || continue
    if [ "${part_supply[$master]}" != "$volts" ]; then
      result FAIL supply/$instance "$volts V in the top, ${part_supply[$master]} V in ${part_run[$master]}"
      continue
    fi

    # The partition's power must have reached the top's IR runs, which add each block's own run
    # to whatever its view states. The power table holds only the view's share, zero here.
    power=${part_power[$master]}
    local own="$(awk -v own=$power 'BEGIN {printf "%.4g", own}') mW in ${part_run[$master]}"
    local low=""
    local shown=""
    for net in VDD VSS; do
      local given=$(watts $dir/ir/$net.tcl $instance)
      local milliwatts=$(awk -v watts=${given:-0} 'BEGIN {printf "%.4g", watts * 1e3}')
      shown="$shown, $milliwatts mW in the top's $net run"
      if [ -z "$given" ]; then
        low="$low, none in $dir/ir/$net.tcl"
      elif awk -v given=$given -v own=$power 'BEGIN {exit !(given <= 0 || given * 1e3 < 0.99 * own)}'; then
        low="$low, $milliwatts mW in the top's $net run"
      fi
    done
    if [ -n "$low" ]; then
      result FAIL power/$instance "${low#, }, against $own"
    else
      result PASS power/$instance "${shown#, }, $own"
    fi

    # Drops, each net on its own as the levels' limits are
    local bar=$(awk -v a=$top_limit -v b=${part_limit[$master]} 'BEGIN {print a + b}')
    for net in VDD VSS; do
      top_drop=$(worst_drop $dir/ir/$net.voltage.csv $net $volts $instance)
      if [ -z "$top_drop" ]; then
        missing drop/$instance/$net "no row of $instance in $dir/ir/$net.voltage.csv"
        continue
      fi
      total=$(awk -v a=$top_drop -v b=${part_drop[$master,$net]} 'BEGIN {printf "%.6f", a + b}')
      text="$(percent $top_drop $volts)% in the top + $(percent ${part_drop[$master,$net]} $volts)% in $master"
      text="$text = $(percent $total $volts)% of $volts V, at most $bar%"
      if awk -v total=$total -v volts=$volts -v bar=$bar 'BEGIN {exit !(100 * total / volts <= bar)}'; then
        result PASS drop/$instance/$net "$text"
      else
        result FAIL drop/$instance/$net "$text"
      fi
    done
  done <<< "$found"
}

if [ "$mode" = good ]; then
  judge $top
  finish
fi

# Bad inputs, each on copies of the top's files and bound to fail its own item
for file in $top_files; do
  if [ ! -s "$top/$file" ]; then
    missing inputs "missing $top/$file"
    finish
  fi
done
build=${CHECKS_OUT:-build/checks}/ir_sum/bad
rm -rf "$build"
mkdir -p "$build"
outcomes=()
while read -r case_file expect; do
  name=bad_input_rejected/$(basename $case_file .sed)
  copy=$build/$(basename $case_file .sed)
  if [ ! -f "$case_file" ]; then
    outcomes+=("FAIL $name|missing $case_file")
    continue
  fi
  mkdir -p $copy/power $copy/ir
  changed=0
  for file in $top_files; do
    sed -f "$case_file" "$top/$file" > $copy/$file
    cmp -s "$top/$file" $copy/$file || changed=1
  done
  broken=0
  judge $copy > $copy.log
  grep "^FAIL $expect " $copy.log
  if [ $changed -eq 0 ]; then
    outcomes+=("FAIL $name|$case_file changes nothing in $top")
  elif [ $broken -eq 1 ]; then
    outcomes+=("FAIL $name|the run was incomplete, see $copy.log")
  elif grep -q "^FAIL $expect " $copy.log; then
    outcomes+=("PASS $name|$expect failed on $case_file")
  else
    outcomes+=("FAIL $name|$expect did not fail on $case_file")
  fi
done <<< "$bad_cases"

passed=0
failed=0
for outcome in "${outcomes[@]}"; do
  result ${outcome%%|*} "${outcome#*|}"
done
finish
