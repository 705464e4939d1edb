#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
flow=$(realpath -m "${1:-build/flow}")
out=$(realpath -m "${2:-build/checks/model_check}")
views=$flow/views
bad=$out/views
passed=0
failed=0

result() {
    if [ "$1" = 0 ]; then
        echo "pass  $2"
        passed=$((passed + 1))
    else
        echo "FAIL  $2"
        failed=$((failed + 1))
    fi
}

expect_line() {
    grep -qE "$1" "$out/bad.log"
    result $? "bad models: $2"
}

# FAULTS
# The FF early view gets the rising hold of desc_valid 5 ps later, the FF
# late view loses the setup group of grant_ready, and TT loses its early
# view. The bad run checks TT and FF alone, which must fail for SS too.
rm -rf "$bad"
mkdir -p "$bad"
for corner in SS TT FF; do
    for suffix in "" _early; do
        cp "$views/credit_pacer_$corner$suffix.lib" "$bad/" || { echo "FAIL  no model $views/credit_pacer_$corner$suffix.lib"; exit 1; }
    done
done
rm "$bad/credit_pacer_TT_early.lib"
python3 - "$bad" <<'PY'
import re
import sys

folder = sys.argv[1]


def pin_span(text, port):
    start = text.index(f'pin("{port}") {{')
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1


def timing_span(text, start, end, kind):
    for match in re.finditer(r"      timing\(\) \{.*?\n      \}\n", text[start:end], re.S):
        if f"timing_type : {kind};" in match.group(0):
            return start + match.start(), start + match.end()
    sys.exit(f"no {kind} group")


path = f"{folder}/credit_pacer_FF_early.lib"
text = open(path).read()
first, last = timing_span(text, *pin_span(text, "desc_valid"), "hold_rising")
group = text[first:last]
shifted = re.sub(r'(rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)',
                 lambda match: f"{match.group(1)}{float(match.group(2)) + 5:.5f}", group, count=1)
if shifted == group:
    sys.exit("hold of desc_valid not shifted")
open(path, "w").write(text[:first] + shifted + text[last:])

path = f"{folder}/credit_pacer_FF.lib"
text = open(path).read()
first, last = timing_span(text, *pin_span(text, "grant_ready"), "setup_rising")
open(path, "w").write(text[:first] + text[last:])
PY
[ $? -eq 0 ] || { echo "FAIL  faults not planted"; exit 1; }

# BAD MODELS
make -s check-model FLOW_DIR="$flow" VIEWS="$bad" MODEL_CHECK_WORK="$out/bad" CHECK_CORNERS="TT FF" > "$out/bad.log" 2>&1
status=$?
[ $status -ne 0 ] && grep -qx FAIL "$out/bad.log"
result $? "bad models: check_model fails (exit $status)"
expect_line '^FAIL  FF pair hold desc_valid clk rise rise: .* off \+5\.00' "shifted hold read by the pair"
expect_line '^FAIL  FF early hold desc_valid clk rise rise: .* off \+5\.00' "shifted hold read alone"
expect_line '^FAIL  FF pair setup grant_ready clk rise rise: .*no such arc' "missing setup read by the pair"
expect_line '^FAIL  FF late: credit_pacer_FF has no arc for setup grant_ready clk rise rise' "missing setup in the late view"
expect_line '^FAIL  TT: no model .*credit_pacer_TT_early\.lib' "missing TT early view"
expect_line '^FAIL  SS not checked' "SS left out"
unexpected=$(grep '^FAIL  ' "$out/bad.log" | grep -vE 'desc_valid clk rise rise|grant_ready clk rise (rise|fall)|credit_pacer_TT_early\.lib|SS not checked')
[ -z "$unexpected" ]
result $? "bad models: no other failure${unexpected:+: $unexpected}"

# GOOD MODELS
make -s check-model FLOW_DIR="$flow" MODEL_CHECK_WORK="$out/good" > "$out/good.log" 2>&1
status=$?
[ $status -eq 0 ] && grep -qx PASS "$out/good.log" && ! grep -q '^FAIL' "$out/good.log"
result $? "built models: check_model passes (exit $status)"
grep "arcs compared" "$out/good.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
