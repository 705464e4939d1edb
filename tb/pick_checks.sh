#!/bin/bash
set -euo pipefail
out=${1:-build/pick_checks}
jobs=${2:-${JOBS:-4}}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files']))")
bench=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['bench']['files']))")
period=$(python3 -c "import json; d = json.load(open('design.json')); print(d['clocks'][0]['period_ns'])")
mkdir -p "$out"

# BUILD
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
     --top-module credit_pacer_tb -Mdir "$out/obj" $files tb/tie_cells.v $bench tb/cp_pick_checks.sv -j "$jobs" \
     > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  exit 1
fi

# RUNS
python3 -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]" > "$out/runs.txt"
run_one() {
  local name log
  name=$(echo "$1" | tr -d '+' | tr ' =' ',_')
  log=$3/$name.log
  if timeout 300 "$3/obj/Vcredit_pacer_tb" +verilator+seed+1 $1 +period_ns=$2 > "$log" 2>&1 \
     && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log" \
     && grep -q '^CHECK pick_latency: .* 0 failures$' "$log" && grep -q '^CHECK pick_debt: .* 0 failures$' "$log" \
     && grep -q '^CHECK pick_grants: .* 0 failures$' "$log" && grep -q '^CHECK pick_park: .* 0 failures$' "$log"; then
    echo "$1: pass, $(grep -h '^CHECK' "$log" | tr '\n' ' ')"
  else
    echo "$1: FAIL, see $log"
    return 1
  fi
}
export -f run_one
if ! tr '\n' '\0' < "$out/runs.txt" | xargs -0 -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} "$period" "$out"; then
  exit 1
fi
