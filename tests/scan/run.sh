#!/bin/bash
set -uo pipefail
database=${1:+$(realpath -m "$1")}
netlist=${2:+$(realpath -m "$2")}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${SCAN_OUT:-build/checks/scan}

fail() {
    echo "SCAN FAIL: $1"
    exit 1
}

[ -n "$database" ] || fail "usage: tests/scan/run.sh DATABASE [NETLIST]"
[ -f "$database" ] || fail "no database $database"
mkdir -p "$out" || fail "cannot make $out"

# NETLIST
# The chain lengths always come from the database, the netlist from it too unless one is given.
if [ -z "$netlist" ]; then
    netlist=$out/netlist.v
    IN=$database OUT=$netlist openroad -exit -no_init tests/scan/netlist.tcl > "$out/netlist.log" 2>&1 \
        || fail "write_verilog failed, see $out/netlist.log"
fi
[ -f "$netlist" ] || fail "no netlist '$netlist'"

# CHAINS
openroad -python -exit tests/scan/chains.py "$database" "$out/chains.args" > "$out/chains.log" 2>&1 \
    || fail "chain walk failed: $(tail -1 "$out/chains.log")"
grep "^chain" "$out/chains.log"

# CELL MODELS
# Any corner gives the same functions; the clock gates come from icg.v.
libs=${LIBS_TT:-$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_2*.lib*)}
reads=""
for lib in $libs; do
    reads="$reads read_liberty -ignore_miss_func $lib;"
done
yosys -q -p "$reads write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
    || fail "cell models failed, see $out/cells.log"

# SIMULATION
iverilog -g2012 -o "$out/scan.vvp" -s scan_tb tests/scan/scan_tb.sv "$netlist" "$out/cells.v" tests/scan/icg.v \
    rtl/macros/*.sv > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile failed"; }
vvp -n "$out/scan.vvp" $(cat "$out/chains.args") > "$out/run.log" 2>&1
cat "$out/run.log"
grep -q "^SCAN PASS" "$out/run.log" || fail "see $out/run.log"
