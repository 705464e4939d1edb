#!/bin/sh
# Usage: tests/xcheck/run.sh [FILE.sv ...]
# A file given here replaces the design file of the same name.
set -e
cd "$(dirname "$0")/../.."
out=build/xcheck
mkdir -p "$out"

files=$(python3 - "$@" <<'PY'
import json, os, sys
swaps = {os.path.basename(path): path for path in sys.argv[1:]}
design = json.load(open("design.json"))
print(" ".join(swaps.get(os.path.basename(path), path) for path in design["files"]))
PY
)

iverilog -g2012 -gsupported-assertions -o "$out/xcheck.vvp" -s xcheck_tb $files tb/tie_cells.v tests/scan/icg.v tests/xcheck/xcheck_tb.sv > "$out/compile.log" 2>&1 || {
    cat "$out/compile.log"
    exit 1
}
vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
