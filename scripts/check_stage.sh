#!/bin/bash
# Usage: check_stage.sh STAGE BUILD_DIR FATAL_PATTERN
# Fails a layout stage on messages that must not pass, on unconstrained endpoints, and at the
# end on router violations, unrouted nets, supply faults and negative slack that the pending
# list does not name.
set -euo pipefail
stage=$1
dir=$2
fatal=$3
level=$(basename "$dir")
log=$dir/logs/$stage.log
status=0

pending() {
    [[ -f signoff/pending ]] && grep -q "^$level:$1" signoff/pending
}

fail() {
    if pending "$1"; then
        echo "$level $stage: $2 (pending)"
    else
        echo "$level $stage: $2" >&2
        status=1
    fi
}

[[ -f $log ]] || { echo "$level $stage: no log $log" >&2; exit 1; }
logs=("$log")
[[ -f $dir/logs/${stage}_report.log ]] && logs+=("$dir/logs/${stage}_report.log")
if grep -En "$fatal" "${logs[@]}" > /dev/null; then
    grep -En "$fatal" "${logs[@]}" | head -20 >&2
    fail constrained "messages that stop the flow"
fi

setup_report=$dir/reports/$stage.check_setup.rpt
if [[ -f $setup_report ]]; then
    if grep -Eiq "unconstrained|no clock|no input delay|no output delay|loop" "$setup_report"; then
        head -20 "$setup_report" >&2
        fail constrained "check_setup is not clean"
    fi
fi

figures=$dir/reports/$stage.rpt
if [[ $stage == final || $stage == droute ]]; then
    drc=$dir/reports/droute_drc.rpt
    [[ -f $drc ]] || { echo "$level $stage: no router report" >&2; exit 1; }
    violations=$(grep -c "violation type" "$drc" || true)
    [[ $violations -eq 0 ]] || fail routing "$violations router violations"
fi
if [[ $stage == final ]]; then
    [[ -f $figures ]] || { echo "$level $stage: no figures $figures" >&2; exit 1; }
    for item in setup_wns_slow setup_wns_fast hold_wns_slow hold_wns_fast; do
        value=$(awk -v key=$item '$1 == key { print $2 }' "$figures")
        [[ -n $value ]] || { echo "$level $stage: no $item in $figures" >&2; exit 1; }
        if awk -v v="$value" 'BEGIN { exit !(v < 0) }'; then
            fail slack "$item is $value ps"
        fi
    done
    for item in unrouted_nets supply_faults placement_faults; do
        value=$(awk -v key=$item '$1 == key { print $2 }' "$figures")
        [[ -n $value ]] || { echo "$level $stage: no $item in $figures" >&2; exit 1; }
        [[ $value -eq 0 ]] || fail routing "$item is $value"
    done
fi
exit $status
