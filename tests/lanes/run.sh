#!/bin/bash
# Elaborates the top at LANES = 2, 3 and 4 and runs the workload and share runs of the bench at each.
set -euo pipefail
out=${1:-build/lanes}
jobs=${JOBS:-8}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files']))")
bench=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['bench']['files']))")
status=0

for lanes in 2 3 4; do
  work=$out/lanes$lanes
  rm -rf "$work"
  mkdir -p "$work"

  # PARAMETER COPIES
  sed -E "s/parameter int LANES = [0-9]+/parameter int LANES = $lanes/" rtl/credit_pacer.sv > "$work/credit_pacer.sv"
  sed -E "s/localparam int LANES_EXPECTED = [0-9]+/localparam int LANES_EXPECTED = $lanes/" tb/credit_pacer_tb.sv > "$work/credit_pacer_tb.sv"
  grep -q "parameter int LANES = $lanes" "$work/credit_pacer.sv"
  grep -q "LANES_EXPECTED = $lanes" "$work/credit_pacer_tb.sv"
  sources=""
  for file in $files $bench; do
    case $file in
      rtl/credit_pacer.sv) sources="$sources $work/credit_pacer.sv" ;;
      tb/credit_pacer_tb.sv) sources="$sources $work/credit_pacer_tb.sv" ;;
      *) sources="$sources $file" ;;
    esac
  done

  # BUILD
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module credit_pacer_tb \
       -Mdir "$work/obj" $sources tb/tie_cells.v tests/scan/icg.v -j "$jobs" > "$work/build.log" 2>&1; then
    echo "LANES=$lanes: build failed, see $work/build.log"
    status=1
    continue
  fi

  # RUNS
  for test in workload share; do
    log=$work/$test.log
    if timeout 300 "$work/obj/Vcredit_pacer_tb" +test=$test +period_ns=1.111 > "$log" 2>&1 \
       && [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      echo "LANES=$lanes $test: pass $(grep -h 'FIGURE recompute_cycles' "$log" || true)"
    else
      echo "LANES=$lanes $test: FAIL, see $log"
      status=1
    fi
  done
done

exit $status
