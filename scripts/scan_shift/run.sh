#!/usr/bin/env bash
# Scan shift through every chain of a level's netlist
#   scripts/scan_shift/run.sh RUN [NETLIST]    RUN is ctr_bank, ctr_index-a, ctr_index-b, ctr_pool-a or ctr_pool-b
#   scripts/scan_shift/run.sh --bad RUN        the netlist with tests/cases/scan_shift_tie_si.sed applied, which must fail
# The default netlist is build/RUN/$STAGE.v (STAGE 4_place), written from build/RUN/$STAGE.odb
# when it is missing or the database has changed. The top also reads its partitions' netlists.
# Scratch files go under $CHECKS_OUT (default build/checks).
set -u
cd "$(dirname "$0")/../.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
STAGE=${STAGE:-4_place}
case_file=tests/cases/scan_shift_tie_si.sed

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
    case "$2" in scan_chain_*|scan_flops_chained) caught=$((caught + 1)) ;; esac
  fi
}

# A check that could not run fails in either mode
missing() {
  result FAIL "$1" "$2"
  broken=1
}

# In the bad mode a chain check must fail, and nothing may be missing
finish() {
  if [ "$mode" = bad ]; then
    passed=0
    failed=0
    if [ $broken -eq 1 ]; then
      result FAIL bad_input_rejected "the run was incomplete"
    elif [ $caught -gt 0 ]; then
      result PASS bad_input_rejected "$caught chain checks failed on $case_file"
    else
      result FAIL bad_input_rejected "every chain passed on $case_file"
    fi
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

mode=good
if [ "${1:-}" = --bad ]; then
  mode=bad
  shift
fi
run=${1:-}
netlist=${2:-}
case "$run" in
  ctr_bank|ctr_index-a|ctr_index-b|ctr_pool-a|ctr_pool-b) ;;
  *) echo "usage: $0 [--bad] RUN [NETLIST]"; exit 2 ;;
esac
level=${run%%-*}
rev=${run#*-}

# Tools and models
for tool in openroad tclsh iverilog vvp sha256sum; do
  if ! command -v $tool > /dev/null; then
    missing tool_$tool "not found"
    finish
  fi
done
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_files=$(ls $cells/asap7sc7p5t_*.v 2> /dev/null)
for file in $kit_files tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_64x256.sv \
            scripts/xprop/ICGx1_ASAP7_75t_R.v scripts/scan_shift/scan_tb.sv; do
  if [ ! -f "$file" ]; then
    missing source "missing $file"
    finish
  fi
done
if [ -z "$kit_files" ]; then
  missing source "no cell models under $cells"
  finish
fi

build=${CHECKS_OUT:-build/checks}/scan_shift/$run/$mode
rm -rf "$build"
mkdir -p "$build"

# Netlist of a run, rewritten when its database has changed
netlist_of() {
  local of=$1
  local odb=build/$of/$STAGE.odb
  local out=build/$of/$STAGE.v
  local stamp=build/checks/scan_shift/netlists/$of.$STAGE.sha256
  if [ ! -f "$odb" ]; then
    [ -f "$out" ] && { echo "$out"; return 0; }
    return 1
  fi
  mkdir -p "$(dirname "$stamp")"
  local hash
  hash=$(sha256sum "$odb" | cut -d' ' -f1)
  if [ ! -f "$out" ] || [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    # Runs of both revisions can write the bank's netlist at once: each writes its own copy
    # and renames it into place, and the stamp follows the same way.
    SCAN_ODB=$odb SCAN_NETLIST=$out.new.$$ openroad -exit -no_init -threads 4 scripts/scan_shift/write_netlist.tcl \
      > "$build/write_$of.log" 2>&1
    if [ ! -s "$out.new.$$" ]; then
      rm -f "$out.new.$$"
      return 1
    fi
    mv "$out.new.$$" "$out"
    echo "$hash" > "$stamp.$$"
    mv "$stamp.$$" "$stamp"
  fi
  echo "$out"
}

if [ -z "$netlist" ]; then
  netlist=$(netlist_of "$run") || { missing netlist "no build/$run/$STAGE.odb or it could not be written"; finish; }
fi
if [ ! -f "$netlist" ]; then
  missing netlist "missing $netlist"
  finish
fi
partitions=""
if [ "$level" = ctr_pool ]; then
  for part in ctr_bank ctr_index-$rev; do
    file=$(netlist_of $part) || { missing netlist "no netlist of $part"; finish; }
    partitions="$partitions $file"
  done
fi

if [ "$mode" = bad ]; then
  if [ ! -f "$case_file" ]; then
    missing bad_case "missing $case_file"
    finish
  fi
  sed -f "$case_file" "$netlist" > "$build/netlist.v"
  if cmp -s "$netlist" "$build/netlist.v"; then
    missing bad_case "$case_file changed nothing in $netlist"
    finish
  fi
  netlist=$build/netlist.v
fi
echo "netlist $netlist${partitions:+ with$partitions}"

# Chains from the netlist
tclsh scripts/scan_shift/trace_chains.tcl $level auto $netlist $partitions > "$build/trace.txt" 2>&1
chains=$(sed -n 's/^CHAINS \([0-9]*\)$/\1/p' "$build/trace.txt")
if [ -z "$chains" ]; then
  tail -5 "$build/trace.txt"
  missing trace "no chains traced, see $build/trace.txt"
  finish
fi
grep -E '^(CHAIN|FLOPS) ' "$build/trace.txt"

# Cell models. The kit has RVT models only, so each is copied under the LVT and SLVT
# names. Flop outputs get 50 ps so that a clock that passes a buffer or clock gate in
# zero-delay simulation cannot see the next stage's new value. Clock gates of every
# size use the ICGx1 model, and cells without function get empty modules.
awk '
  FNR == 1 && NR == 1 { print "`timescale 1ns/10ps" }
  /^primitive / {
    name = $2
    sub(/ *\(.*/, "", name)
    skip = (name in primitives)
    primitives[name] = 1
    in_primitive = 1
  }
  in_primitive {
    if (!skip) print
    if ($1 == "endprimitive") in_primitive = 0
    next
  }
  /^module / {
    body = ""
    in_module = 1
    name = $2
    sub(/ *\(.*/, "", name)
  }
  in_module {
    line = $0
    if (name ~ /^(DFF|SDF|DHL|DLL)/) sub(/^[ \t]*buf \(/, "\tbuf #0.05 (", line)
    body = body line "\n"
    if ($1 == "endmodule") {
      in_module = 0
      if (name !~ /^ICG/) {
        for (v = 1; v <= 3; v++) {
          suffix = (v == 1) ? "_R" : (v == 2) ? "_L" : "_SL"
          copy = body
          sub(/_ASAP7_75t_R/, "_ASAP7_75t" suffix, copy)
          printf "%s", copy
        }
      }
    }
  }
' $kit_files > "$build/cells.v"
: > "$build/extra_cells.v"
for master in $(sed -n 's/^MASTER //p' "$build/trace.txt"); do
  if grep -q "^module $master\b" "$build/cells.v" tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_64x256.sv; then
    continue
  fi
  case "$master" in
    ICG*_ASAP7_75t_*)
      sed "s/ICGx1_ASAP7_75t_R/$master/" scripts/xprop/ICGx1_ASAP7_75t_R.v >> "$build/extra_cells.v" ;;
    TAPCELL*|FILLER*|DECAP*|FILLCELL*)
      echo "module $master; endmodule" >> "$build/extra_cells.v" ;;
    *)
      missing cell_models "no model of $master"
      finish ;;
  esac
done

# Bench
shift_bits=$(awk '/^CHAIN [0-9]+ flops/ { if ($4 > m) m = $4 } END { print m + 16 }' "$build/trace.txt")
if [ "$level" = ctr_pool ]; then
  clocks=".pclk(clk), .presetn(rst_n),"
else
  clocks=""
fi
cat > "$build/scan_dut.svh" << EOF
localparam int CHAINS = $chains;
localparam int SHIFT = $shift_bits;
\`define DUT_INSTANCE $level dut (.clk(clk), $clocks .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out));
EOF

iverilog -g2012 -o "$build/scan.vvp" -s scan_tb -I "$build" "$build/cells.v" "$build/extra_cells.v" \
  tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_64x256.sv $netlist $partitions \
  scripts/scan_shift/scan_tb.sv > "$build/iverilog.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m5 -i error "$build/iverilog.log"
  missing build "iverilog failed, see $build/iverilog.log"
  finish
fi
timeout 1200 vvp -n "$build/scan.vvp" > "$build/sim.log" 2>&1
if [ $? -ne 0 ] || ! grep -q '^DONE' "$build/sim.log"; then
  missing simulation "no end, see $build/sim.log"
  finish
fi

# Chains against the trace
if [ "$chains" -lt 1 ]; then
  result FAIL scan_chains_found "none"
fi
for ((k = 0; k < chains; k++)); do
  traced=$(grep -m1 "^CHAIN $k " "$build/trace.txt")
  measured=$(grep -m1 "^MEASURED $k " "$build/sim.log")
  if [ -z "$measured" ]; then
    missing scan_chain_$k "no measurement"
    continue
  fi
  set -- $traced
  if [ "${3:-}" != flops ]; then
    result FAIL scan_chain_$k "trace: ${traced#CHAIN $k }; shift: ${measured#MEASURED $k }"
    continue
  fi
  length=$4
  parity=$(($6 % 2))
  set -- $measured
  if [ "$3" = none ]; then
    result FAIL scan_chain_$k "traced $length flops, the pattern never came out"
  elif [ "$length" -eq 0 ]; then
    result FAIL scan_chain_$k "no flop on the chain"
  elif [ "$4" -eq "$length" ] && [ "$6" -eq "$parity" ]; then
    result PASS scan_chain_$k "$length flops, delay $4, inverted $6, $shift_bits bits"
  else
    result FAIL scan_chain_$k "traced $length flops inverted $parity, measured delay $4 inverted $6"
  fi
done

set -- $(sed -n 's/^FLOPS total \([0-9]*\) chained \([0-9]*\)$/\1 \2/p' "$build/trace.txt")
if [ $# -ne 2 ]; then
  missing scan_flops_chained "no flop count"
elif [ "$1" -gt 0 ] && [ "$1" -eq "$2" ]; then
  result PASS scan_flops_chained "$2 of $1 scan flops on a chain"
else
  result FAIL scan_flops_chained "$2 of $1 scan flops on a chain"
fi

finish
