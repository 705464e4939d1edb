#!/bin/bash
set -uo pipefail
out=${1:-build/residual}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$out"

if ! files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); then
  echo "residual: FAIL, cannot read the file list from design.json"
  exit 1
fi

# The engine is read as synthesis reads it and cut at capacity_held and
# lane_demand_sum, so only the RTL cone of residual and headroom remains.
prove() {
  rm -f "$out/$1.log"
  yosys -q -l "$out/$1.log" -p "read_slang -D SYNTHESIS --ignore-assertions --top cp_share_engine ${files/rtl\/cp_share_engine.sv/$3}; expose -input w:capacity_held w:lane_demand_sum; expose w:residual w:headroom; read_verilog -sv -formal $2 tests/residual/residual_equiv.sv; prep -flatten -top residual_equiv; chformal -lower; sat -prove-asserts -set-assumes -verify" > /dev/null 2>&1
}

confirm() {
  if prove "$1" "$2" rtl/cp_share_engine.sv && grep -qs "SAT proof finished - no model found: SUCCESS" "$out/$1.log"; then
    echo "residual: $3"
  else
    echo "residual: FAIL, see $out/$1.log"
    exit 1
  fi
}

refute() {
  if prove "$1" "$2" "$3"; then
    echo "residual: the proof without the $4 passed, so it does not test the $4"
    exit 1
  fi
  if grep -qs "SAT proof finished - model found: FAIL" "$out/$1.log"; then
    echo "residual: without the $4 a counterexample is found, as expected"
  else
    echo "residual: FAIL, the $1 run ended without a counterexample, see $out/$1.log"
    exit 1
  fi
}

# In one proof minisat takes minutes to relate the chain of subtractions to the
# total, so the chain is proven first and the headroom proofs assume it.
confirm subtraction -DSUBTRACTION "the share engine's residual equals the capacity less the total demand"
confirm bounded "" "the share engine's headroom equals release 2.0's for every reachable lane sum"

refute unbounded -DUNBOUNDED rtl/cp_share_engine.sv bound

unclamped=$out/cp_share_engine_unclamped.sv
if ! sed "s/residual\[23\] ? '0 : //" rtl/cp_share_engine.sv > "$unclamped" || cmp -s rtl/cp_share_engine.sv "$unclamped"; then
  echo "residual: FAIL, the clamp of headroom was not found in rtl/cp_share_engine.sv"
  exit 1
fi
refute unclamped "" "$unclamped" clamp
