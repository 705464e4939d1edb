#!/bin/bash
set -uo pipefail
out=${1:-build/regs_skip}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$out"

sources="rtl/cp_pkg.sv rtl/cp_sync.sv rtl/cp_revision.sv tb/tie_cells.v tests/regs_skip/regs_skip_tb.sv"

simulate() {
  rm -f "$out/$1.vvp" "$out/$1.log"
  if ! iverilog -g2012 -o "$out/$1.vvp" -s regs_skip_tb $sources "$2" > "$out/$1_compile.log" 2>&1; then
    echo "regs_skip: $1 build failed, see $out/$1_compile.log"
    return 2
  fi
  timeout 60 vvp -n "$out/$1.vvp" > "$out/$1.log" 2>&1 \
    && [ "$(grep '^REGS_SKIP' "$out/$1.log")" = "REGS_SKIP PASS, 6 readbacks" ] \
    && ! grep -q '^FAIL' "$out/$1.log"
}

# RTL
simulate rtl rtl/cp_regs.sv
status=$?
if [ $status -eq 2 ]; then
  exit 1
fi
grep '^FAIL\|^REGS_SKIP' "$out/rtl.log"
if [ $status -ne 0 ]; then
  echo "regs_skip: FAIL on rtl/cp_regs.sv, see $out/rtl.log"
  exit 1
fi

# CLEAR OVER SKIP
# The copy swaps the two branches of the SKIP_SEEN flop and must fail the same bench on the
# same-cycle case.
mutant=$out/clear_wins/cp_regs.sv
mkdir -p "$out/clear_wins"
sed -E '/^ *else if \(skip_event\)$/{N;N;N;s/^( *)(else if \(skip_event\)\n *skip_seen <= 1.b1;)\n *(else if [^\n]*\n *skip_seen <= 1.b0;)$/\1\3\n\1\2/}' \
  rtl/cp_regs.sv > "$mutant"
if cmp -s rtl/cp_regs.sv "$mutant"; then
  echo "regs_skip: FAIL, the swap found no SKIP_SEEN branches to exchange in rtl/cp_regs.sv"
  exit 1
fi

simulate clear_wins "$mutant"
status=$?
if [ $status -eq 2 ]; then
  exit 1
elif [ $status -eq 0 ]; then
  echo "regs_skip: FAIL, the copy in which the clear wins passed"
  exit 1
elif ! grep -q '^FAIL skip in the clearing cycle: STATUS' "$out/clear_wins.log"; then
  echo "regs_skip: FAIL, the copy in which the clear wins did not fail the same-cycle case, see $out/clear_wins.log"
  exit 1
fi
echo "regs_skip: the copy in which the clear wins fails as expected:"
grep '^FAIL\|^REGS_SKIP' "$out/clear_wins.log"
