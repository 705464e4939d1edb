#!/bin/bash
# Proves the residual of the share engine's level step equal to release 2.0's
# form for every capacity and every lane sum that a pass can reach, and shows
# that the proof fails without that bound.
set -uo pipefail
out=${1:-build/residual}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$out"

prove() {
  yosys -q -l "$out/$1.log" -p "read_verilog -sv -formal $2 tests/residual/residual_equiv.sv; prep -top residual_equiv; chformal -lower; sat -prove-asserts -set-assumes -verify" > /dev/null 2>&1
}

if prove bounded "" && grep -q "SAT proof finished - no model found: SUCCESS" "$out/bounded.log"; then
  echo "residual: equal to release 2.0's for every reachable lane sum"
else
  echo "residual: FAIL, see $out/bounded.log"
  exit 1
fi

if prove unbounded "-DUNBOUNDED"; then
  echo "residual: the proof without the bound passed, so it does not test the bound"
  exit 1
fi
if grep -q "SAT proof finished - model found: FAIL" "$out/unbounded.log"; then
  echo "residual: without the bound a counterexample is found, as expected"
else
  echo "residual: FAIL, the unbounded run ended without a counterexample, see $out/unbounded.log"
  exit 1
fi
