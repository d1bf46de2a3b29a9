#!/bin/bash
# Usage: scripts/survivor_proof.sh FORMAL_DIR WORK_DIR
set -uo pipefail
formal=$1
work=$(realpath -m "$2")
limit=${SURVIVOR_PROOF_TIMEOUT:-900}

for tool in sby yosys yosys-abc; do
    command -v "$tool" > /dev/null || { echo "survivor proof: $tool is not installed"; exit 1; }
done
[[ -f $formal/job_start.sby ]] || { echo "survivor proof: no $formal/job_start.sby"; exit 1; }
mkdir -p "$(dirname "$work")"

# PROOF
# ABC can hang under a long TMPDIR when no terminal is set, so the proof runs with /tmp.
start=$SECONDS
(cd "$formal" && TMPDIR=/tmp timeout "$limit" sby -f job_start.sby -d "$work") > "$work.log" 2>&1
code=$?
seconds=$((SECONDS - start))

# VERDICT
# Only PASS from the status file with exit 0 counts. FAIL, UNKNOWN, a time-out or an error
# are failures.
status=$(cat "$work/status" 2>/dev/null)
if [[ $code -eq 124 ]]; then
    echo "survivor proof: timed out after $seconds s"
    exit 1
fi
if [[ $code -ne 0 || $status != PASS* ]]; then
    grep -E "summary:|DONE|ERROR" "$work.log" | tail -8
    echo "survivor proof: ${status:-no status} (exit $code) after $seconds s"
    exit 1
fi
echo "survivor proof: PASS in $seconds s"
