#!/bin/bash
# Usage: scripts/ci.sh
# Runs every level as far as its sources go and fails on the first level that can't be built,
# never skipping a step: function checks, the flow, the early constraint check on the placed
# layout, the layout and scan checks, and the equivalence of the routed netlist.
set -uo pipefail
out=build/ci
rm -rf "$out"
mkdir -p "$out"
status=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        echo "FAIL  $name ($((SECONDS - start)) s)"
        tail -25 "$out/$name.log"
        status=1
        return 1
    fi
}

signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local code=$?
    tail -1 "$log" | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)" && [[ $code -eq 0 ]]
}

# Layout checks must see a fault: a copy of the lane with one result pin moved to the wrong side.
bad_layout() {
    local def=build/bfa_lane/final.def
    local bad=$out/bfa_lane.bad_pin.def
    [[ -f $def ]] || { echo "no $def"; return 1; }
    python3 - "$def" "$bad" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"(- res_valid \+ NET res_valid .*?\+ PLACED \( )(\d+)( \d+ \))", re.S)
moved, count = pattern.subn(lambda m: m.group(1) + "0" + m.group(3), text, count=1)
if count != 1:
    sys.exit("no placed pin res_valid")
open(sys.argv[2], "w").write(moved)
PY
    if make --no-print-directory LEVEL=bfa_lane check CHECK_DEF_OVERRIDE=$bad; then
        echo "the layout check passed a pin on the wrong side"
        return 1
    fi
    echo "the layout check failed on the moved pin, as it must"
}

# FUNCTION
# Both levels build the same bench, so the two runs go side by side.
step bfa_lane.function signoff_step "$out/bfa_lane.function.signoff" \
    signoff/bfa_lane.toml --only lock,design,bench -j 4 --out "$out/bfa_lane.function" &
lane_function=$!
step soracte_bfa.function signoff_step "$out/soracte_bfa.function.signoff" \
    signoff/soracte_bfa.toml --only lock,design,bench -j 4 --out "$out/soracte_bfa.function"
wait $lane_function || status=1

# LEVELS
for level in bfa_lane soracte_bfa; do
    step "$level.flow" make --no-print-directory "$level"
    step "$level.early" signoff_step "$out/$level.early.signoff" \
        "signoff/$level.toml" --early "build/$level/place.def" --out "$out/$level.early"
    step "$level.check" make --no-print-directory LEVEL="$level" check
    step "$level.equiv" make --no-print-directory LEVEL="$level" equiv
done
step bfa_lane.check_fault bad_layout

exit $status
