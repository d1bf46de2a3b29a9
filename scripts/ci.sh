#!/bin/bash
# Usage: scripts/ci.sh, from the project's root
set -uo pipefail
out=build/ci
PYTHON=${PYTHON:-python3}
rm -rf "$out"
mkdir -p "$out/results"
started=$SECONDS

# STEPS
# A step runs one command into its own log and records its verdict and time. Steps that wait
# for the same level run side by side; a step whose input was never built fails on its own.
step() {
    local name=$1
    shift
    local start=$SECONDS
    local result=FAIL
    # A step that never ends its own way stays failed.
    echo "FAIL 0" > "$out/results/$name"
    if "$@" > "$out/$name.log" 2>&1; then
        result=PASS
    fi
    local seconds=$((SECONDS - start))
    echo "$result $seconds" > "$out/results/$name"
    printf '%-4s  %-30s %5d s  at %4d s\n' "$result" "$name" "$seconds" "$((SECONDS - started))"
    [[ $result == PASS ]]
}

need() {
    local file
    for file in "$@"; do
        [[ -e $file ]] || { echo "missing $file: the flow did not build it"; return 1; }
    done
}

signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local code=$?
    cat "$log"
    [[ $code -eq 0 ]] && tail -1 "$log" | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"
}

# Built files of a level are never remade by the checks: after a failed flow they are taken
# as they are, or are missing and fail the step.
# A miss of the project's own checks passes as open only while signoff/pending lists its key.
listed_miss() {
    local key=$1
    shift
    if "$@"; then
        if grep -q "^$key " signoff/pending 2>/dev/null; then
            echo "$key passes but is still listed in signoff/pending"
            return 1
        fi
        return 0
    fi
    grep -q "^$key " signoff/pending 2>/dev/null || return 1
    echo "$key: OPEN, listed in signoff/pending"
}

built() {
    local level=$1
    shift
    local dir=build/$level
    local options=()
    local file
    for file in synth.v floorplan.odb place.odb cts.odb repair.odb groute.odb droute.odb eco.odb spares.odb final.odb \
        final.gds views/$level.lef; do
        options+=(-o "$dir/$file")
    done
    make --no-print-directory LEVEL="$level" "${options[@]}" "$@"
}

# FLOW
# The flow fails inside make on messages that stop a stage (SDC objects that match nothing,
# errors), on check_setup, and on router violations, unrouted nets, supply and placement faults
# and negative slack that signoff/pending does not list. Barred or unlisted SRAM shapes fail here.
flow() {
    local level=$1
    local dir=build/$level
    make --no-print-directory "$level" || return 1
    need "$dir/synth.v" "$dir/final.v" "$dir/final.def" "$dir/final.gds" "$dir/reports/final.rpt" || return 1
    "$PYTHON_EXE" scripts/sram_shapes.py --allowed fakeram_256x64 --barred fakeram_256x128 \
        "$dir/synth.v" "$dir/final.v" "$dir/final.def" "$dir/final.gds"
}

early() {
    local level=$1
    need "build/$level/place.def" || return 1
    signoff_step "$out/$level.early.signoff" "signoff/$level.toml" --early "build/$level/place.def" \
        --out "$out/$level.early"
}

layout_check() {
    local level=$1
    need "build/$level/final.def" || return 1
    built "$level" check
}

# A copy of a level's layout with one pin moved to the middle of the die, or with two pins
# swapped, must fail for that reason.
layout_check_fault() {
    local level=$1 fault=$2 pins=$3 expected=$4
    local bad=$out/$level.$fault.def
    need "build/$level/final.def" || return 1
    "$PYTHON" scripts/plant_fault.py "$fault" "build/$level/final.def" "$bad" "$pins" || return 1
    local output
    if output=$(built "$level" check CHECK_DEF_OVERRIDE="$bad" 2>&1); then
        echo "$output"
        echo "the layout check passed the planted fault $fault"
        return 1
    fi
    echo "$output"
    grep -q "$expected" <<< "$output" || {
        echo "the layout check failed for another reason"
        return 1
    }
    echo "the layout check failed on the planted fault $fault, as it must"
}

ir() {
    local level=$1
    need "build/$level/final.def" "build/$level/final.gds" || return 1
    signoff_step "$out/$level.ir.signoff" "signoff/$level.toml" --only ir -j 4 --out "$out/$level.ir"
}

IR_REPORTS="$out/soracte_bfa.ir/report.json $out/bfa_lane.ir/report.json"

# The LEF step's faults read the hand-off collection, which takes the 709 ps top's views. No other
# step makes them, so they are made here from the routed database as it stands.
lef_faults() {
    local dir=build/soracte_bfa
    local options=()
    local file
    need "$dir/final.odb" "$dir/final.def" || return 1
    for file in synth.v floorplan.odb place.odb cts.odb repair.odb groute.odb droute.odb eco.odb spares.odb final.odb \
        final.gds; do
        options+=(-o "$dir/$file")
    done
    make --no-print-directory LEVEL=soracte_bfa "${options[@]}" views || return 1
    make --no-print-directory handoff-collect || return 1
    make --no-print-directory readback-lef-table-fault || return 1
    make --no-print-directory readback-lef-fault
}

# SPEED GRADE 1500
# The grade's levels have their own build folders, design files and period, and are built
# beside the 709 ps levels.
grade_built() {
    local level=$1
    shift
    local dir=build/${level}_1500
    local options=()
    local file
    for file in synth.v floorplan.odb place.odb cts.odb repair.odb groute.odb droute.odb eco.odb spares.odb final.odb \
        final.gds views/$level.lef; do
        options+=(-o "$dir/$file")
    done
    make --no-print-directory LEVEL="$level" GRADE=1500 "${options[@]}" "$@"
}

grade_function() {
    local level=$1
    make --no-print-directory LEVEL="$level" GRADE=1500 grade_design || return 1
    signoff_step "$out/${level}_1500.function.signoff" "signoff/${level}_1500.toml" \
        --only lock,design,bench -j 4 --out "$out/${level}_1500.function"
}

grade_checks() {
    local level=$1
    local dir=build/${level}_1500
    need "$dir/final.def" "$dir/final.v" || return 1
    step "${level}_1500.early" early "${level}_1500" &
    step "${level}_1500.check" grade_built "$level" check &
    step "${level}_1500.equiv" grade_built "$level" equiv &
    step "${level}_1500.scan_sim" grade_built "$level" scan_sim &
    if [[ $level == soracte_bfa ]]; then
        step soracte_bfa_1500.reset_sim grade_built soracte_bfa reset_sim &
    fi
    wait
}

# The design files come first, since the flow and the function runs read the same patched copy.
grade_design_files() {
    make --no-print-directory LEVEL=bfa_lane GRADE=1500 grade_design &&
        make --no-print-directory LEVEL=soracte_bfa GRADE=1500 grade_design
}

grade() {
    step grade_1500.design_files grade_design_files
    lp_function_steps soracte_bfa_1500_lp &
    step bfa_lane_1500.function grade_function bfa_lane &
    step soracte_bfa_1500.function grade_function soracte_bfa &
    step bfa_lane_1500.flow flow bfa_lane_1500
    grade_checks bfa_lane &
    lp_layout soracte_bfa_1500_lp &
    step soracte_bfa_1500.flow flow soracte_bfa_1500
    grade_checks soracte_bfa
    wait
}

# LOW-POWER TOPS
# The top with a clock gate at each SRAM, each in a build folder of its own:
# soracte_bfa_lp around release 1.2's lane, soracte_bfa_1500_lp at the grade's period around the
# grade's lane. A configuration's design file comes first, since its function runs, the macro
# clock check and its flow read the same patched copy.
lp_grade() {
    [[ $1 == soracte_bfa_1500_lp ]] && echo 1500
    return 0
}

lp_built() {
    local config=$1
    shift
    local dir=build/$config
    local options=()
    local file
    for file in synth.v floorplan.odb place.odb cts.odb repair.odb groute.odb droute.odb eco.odb spares.odb final.odb \
        final.gds; do
        options+=(-o "$dir/$file")
    done
    make --no-print-directory LEVEL=soracte_bfa GRADE="$(lp_grade "$config")" VARIANT=lp "${options[@]}" "$@"
}

lp_function() {
    local config=$1
    signoff_step "$out/$config.function.signoff" "signoff/$config.toml" \
        --only lock,design,bench -j 4 --out "$out/$config.function"
}

lp_function_steps() {
    local config=$1
    local grade
    grade=$(lp_grade "$config")
    step "$config.design_file" make --no-print-directory LEVEL=soracte_bfa GRADE="$grade" VARIANT=lp lp_design || return
    step "$config.function" lp_function "$config" &
    step "$config.macro_clock" make --no-print-directory GRADE="$grade" VARIANT=lp macro-clock-check &
    step "$config.macro_clock_fault" make --no-print-directory GRADE="$grade" VARIANT=lp macro-clock-check-fault &
    wait
}

# The layout starts once its lane's is built. The grade's low-power top also gets the check of
# its DC clock gates and that check's fault run.
lp_layout() {
    local config=$1
    local grade
    grade=$(lp_grade "$config")
    step "$config.flow" flow "$config"
    need "build/$config/final.def" "build/$config/final.v" || return 1
    step "$config.early" early "$config" &
    step "$config.check" lp_built "$config" check &
    step "$config.equiv" lp_built "$config" equiv &
    step "$config.scan_sim" lp_built "$config" scan_sim &
    step "$config.reset_sim" lp_built "$config" reset_sim &
    step "$config.macro_clock_netlist" make --no-print-directory GRADE="$grade" VARIANT=lp macro-clock-check-netlist &
    if [[ -n $grade ]]; then
        step "$config.dc_gates" make --no-print-directory GRADE="$grade" VARIANT=lp dc-gates &
        step "$config.dc_gates_fault" make --no-print-directory GRADE="$grade" VARIANT=lp dc-gates-fault &
    fi
    wait
}

# FUNCTION
# Both levels compile the same bench; each run takes four cores while the flow runs beside them.
# The top's design file comes first, since its function runs, the three-lane runs, the AXI reset
# fault runs and its flow read the same patched copy.
function_checks() {
    local level=$1
    signoff_step "$out/$level.function.signoff" "signoff/$level.toml" \
        --only lock,design,bench,coverage,mutants -j 4 --out "$out/$level.function"
}
step soracte_bfa.design_file make --no-print-directory LEVEL=soracte_bfa top_design
step bfa_lane.function function_checks bfa_lane &
step soracte_bfa.function function_checks soracte_bfa &
step soracte_bfa.axi_reset_fault make --no-print-directory axi-reset-bench-fault &
step soracte_bfa.axi_reset_status_fault make --no-print-directory axi-reset-status-fault &
step soracte_bfa.three_lanes make --no-print-directory lanes-bench &
step project.survivor_proof make --no-print-directory survivor-proof &
step project.survivor_proof_fault make --no-print-directory survivor-proof-fault &
step project.reset_hold_fault make --no-print-directory reset-hold-fault &
step project.reset_moved_fault make --no-print-directory reset-moved-fault &
grade &
lp_function_steps soracte_bfa_lp &

# LANE
step bfa_lane.flow flow bfa_lane
lp_layout soracte_bfa_lp &
lane_jobs=()
step bfa_lane.early early bfa_lane &
lane_jobs+=($!)
step bfa_lane.check layout_check bfa_lane &
lane_jobs+=($!)
step bfa_lane.check_fault layout_check_fault bfa_lane moved_pin res_valid "pin res_valid is not on" &
lane_jobs+=($!)
step bfa_lane.scan_sim built bfa_lane scan_sim &
lane_jobs+=($!)
step bfa_lane.scan_sim_fault built bfa_lane scan_sim_fault &
lane_jobs+=($!)
step bfa_lane.equiv built bfa_lane equiv &
lane_jobs+=($!)
step bfa_lane.spare_table make --no-print-directory spare-table-bfa_lane &
lane_jobs+=($!)
step bfa_lane.spare_table_fault make --no-print-directory spare-table-fault-bfa_lane &
lane_jobs+=($!)
step bfa_lane.ir ir bfa_lane &
lane_ir=$!

# TOP
step soracte_bfa.flow flow soracte_bfa
step soracte_bfa.early early soracte_bfa &
step soracte_bfa.check layout_check soracte_bfa &
step soracte_bfa.check_fault layout_check_fault soracte_bfa swapped_pins "out_feat[4],out_feat[5]" \
    "pin out_feat\[5\] is out of order" &
step soracte_bfa.lef_faults lef_faults &
step soracte_bfa.scan_sim built soracte_bfa scan_sim &
step soracte_bfa.scan_sim_fault built soracte_bfa scan_sim_fault &
step soracte_bfa.reset_sim built soracte_bfa reset_sim &
step soracte_bfa.reset_sim_fault built soracte_bfa reset_sim_fault &
step soracte_bfa.equiv listed_miss top_equivalence built soracte_bfa equiv &
step soracte_bfa.spare_table make --no-print-directory spare-table-soracte_bfa &
step soracte_bfa.spare_table_fault make --no-print-directory spare-table-fault-soracte_bfa &
step soracte_bfa.ir ir soracte_bfa &
top_ir=$!

# PROJECT CHECKS
step project.l_utilization make --no-print-directory l-utilization &
step soracte_bfa.notch make --no-print-directory notch-report &
step soracte_bfa.notch_fault make --no-print-directory notch-report-fault &
step project.slvt_share make --no-print-directory slvt-share &
step project.sram_shapes make --no-print-directory sram-shapes &
(
    step project.flat_timing make --no-print-directory -j 4 flat-timing
    step project.clock_skew make --no-print-directory clock-skew
) &
flat_jobs=$!
wait "$lane_ir" "$top_ir" "$flat_jobs" "${lane_jobs[@]}"
step project.ir_sum make --no-print-directory ir-sum IR_REPORTS="$IR_REPORTS" &
step project.faults make --no-print-directory -k -j 4 project-faults IR_REPORTS="$IR_REPORTS" &
wait

# SUMMARY
passed=0
failed=0
failures=()
for result in "$out"/results/*; do
    name=$(basename "$result")
    read -r verdict seconds < "$result"
    if [[ $verdict == PASS ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
for name in "${failures[@]}"; do
    echo
    echo "== $name: the end of $out/$name.log"
    tail -25 "$out/$name.log"
done
echo
echo "CI took $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
