#!/bin/bash
set -uo pipefail
views=$(realpath -m "${1:-build/flow/views}")
out=$(realpath -m "${2:-build/checks/top}")
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${CHECK_THREADS:-4}

fail() {
    echo "TOP FAIL: $1"
    exit 1
}

# VIEWS
rm -rf "$out/views" "$out/broken" "$out/good" "$out/missing"
mkdir -p "$out/views" "$out/broken" || fail "cannot make $out"
for file in credit_pacer.lef credit_pacer_SS.lib credit_pacer_TT.lib credit_pacer_FF.lib; do
    cp "$views/$file" "$out/views/" || fail "no $views/$file"
done

run_check() {
    local name=$1
    shift
    env "$@" VIEWS_DIR="$out/views" CHECK_WORK="$out/$name" \
        openroad -exit -no_init -threads "$threads" scripts/check_top.tcl > "$out/$name.log" 2>&1
}

# GOOD VIEWS
run_check good
status=$?
grep -E "^(ok|FAIL|note) " "$out/good.log"
[ $status -eq 0 ] && [ "$(tail -1 "$out/good.log")" = PASS ] || fail "the views as handed over fail, see $out/good.log"

# BROKEN ABSTRACT
# grant_data[0] moves half an M4 pitch (24 nm) up, off its track in every orientation.
python3 - "$out/views/credit_pacer.lef" "$out/broken/credit_pacer.lef" <<'EOF' || fail "cannot move the pin"
import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r"PIN grant_data\[0\]\n.*?RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text, re.S)
x0, y0, x1, y1 = (float(value) for value in pin.groups())
moved = f"{x0:g} {y0 + 0.024:.3f} {x1:g} {y1 + 0.024:.3f} ;"
open(sys.argv[2], "w").write(text[:pin.start(1)] + moved + text[pin.end():])
EOF
[ "$(diff "$out/views/credit_pacer.lef" "$out/broken/credit_pacer.lef" | grep -c '^>')" -eq 1 ] \
    || fail "the broken abstract differs in other than one line"

run_check broken BLOCK_LEF="$out/broken/credit_pacer.lef"
status=$?
grep -E "^FAIL " "$out/broken.log"
[ $status -ne 0 ] || fail "the check passes an abstract with a pin off track"
for copy in pacer_a pacer_b; do
    grep -q "^FAIL    $copy/grant_data\[0\] M4 centre y" "$out/broken.log" \
        || fail "the check does not name $copy/grant_data[0] as off track"
done

# MISSING ABSTRACT
run_check missing BLOCK_LEF="$out/broken/none.lef"
status=$?
grep -E "^FAIL " "$out/missing.log"
[ $status -ne 0 ] || fail "the check passes without an abstract"

echo "TOP PASS: the views pass, a pin half a pitch off and a missing abstract fail"
