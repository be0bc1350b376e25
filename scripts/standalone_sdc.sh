#!/usr/bin/env bash
# Stand-alone hand-off constraints
set -uo pipefail
cd "$(dirname "$0")/.."

action=${1:-}
views=${2:-build/handoff}
build=${SDC_BUILD:-build/standalone-sdc}
corners=${SDC_CORNERS:-slow typ fast}
jobs=${SDC_JOBS:-4}
levels="rch_top rch_bank"
modes="func capture shift"
script_dir=$(pwd)/scripts

if [ ! -d "$views/rch_top" ] || [ ! -d "$views/rch_bank" ]; then
    echo "standalone-sdc: FAIL, $views holds no rch_top and rch_bank views"
    exit 1
fi
views=$(realpath "$views")
mkdir -p "$build"
build=$(realpath "$build")

# Start a job once fewer than the allowed number run
start() {
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    "$@" &
}

# Write one file, with its exit status beside the log
write_one() {
    local level=$1 mode=$2 corner=$3 folder=$4
    local log=$folder/logs/${level}_${mode}_$corner.log
    SDC_VIEWS=$views SDC_LEVEL=$level SDC_MODE=$mode SDC_CORNER=$corner SDC_RUN=${SDC_RUN:-} \
        SDC_OUTPUT=$folder/constraints/${level}_${mode}_$corner.sdc \
        sta -no_init -exit scripts/standalone_sdc.tcl > "$log" 2>&1
    echo $? > "$log.status"
}

# Time one level, mode and corner under the flow's SDC in the repository,
# then under the stand-alone SDC in an empty folder that holds only the
# stand-alone constraints
check_one() {
    local level=$1 mode=$2 corner=$3 sdc_dir=$4 folder=$5
    local name=${level}_${mode}_$corner
    local flow_log=$folder/logs/flow_$name.log
    local log=$folder/logs/standalone_$name.log
    SDC_VIEWS=$views SDC_LEVEL=$level SDC_MODE=$mode SDC_CORNER=$corner \
        SDC_SLACKS=$folder/slacks/flow_$name.tsv \
        sta -no_init -exit scripts/standalone_sdc_check.tcl > "$flow_log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ]; then
        echo "FAIL cannot run: the flow's session exited with $status, see $flow_log" > "$log"
        echo 1 > "$log.status"
        return
    fi
    local empty
    empty=$(mktemp -d "${TMPDIR:-/tmp}/standalone_sdc.XXXXXX")
    mkdir "$empty/constraints"
    cp "$sdc_dir"/*.sdc "$empty/constraints/"
    (cd "$empty" && SDC_VIEWS=$views SDC_LEVEL=$level SDC_MODE=$mode SDC_CORNER=$corner SDC_STANDALONE=1 \
        SDC_FILE=constraints/$name.sdc SDC_SLACKS=$folder/slacks/standalone_$name.tsv \
        SDC_AGAINST=$folder/slacks/flow_$name.tsv \
        sta -no_init -exit "$script_dir/standalone_sdc_check.tcl" > "$log" 2>&1)
    echo $? > "$log.status"
    rm -rf "$empty"
}

# Run the comparison over the given sets and write its summary
check_all() {
    local sdc_dir=$1 folder=$2 combinations=$3
    rm -rf "$folder"
    mkdir -p "$folder/logs" "$folder/slacks"
    local count=0
    for combination in $combinations; do
        IFS=: read -r level mode corner <<< "$combination"
        if [ ! -f "$sdc_dir/${level}_${mode}_$corner.sdc" ]; then
            echo "standalone-sdc: FAIL, $sdc_dir/${level}_${mode}_$corner.sdc is missing"
            return 1
        fi
        echo "standalone-sdc: timing $level, $mode, $corner under the flow's and the stand-alone SDC"
        start check_one "$level" "$mode" "$corner" "$sdc_dir" "$folder"
        count=$((count + 1))
    done
    wait
    local failed=0
    for combination in $combinations; do
        IFS=: read -r level mode corner <<< "$combination"
        local log=$folder/logs/standalone_${level}_${mode}_$corner.log
        grep -E '^(stand-alone|compare|FAIL)' "$log"
        local summary
        summary=$(grep '^summary: ' "$log")
        if [ "$(cat "$log.status" 2>/dev/null)" != 0 ] || ! grep -q ': PASS$' <<< "$summary"; then
            failed=$((failed + 1))
            [ -n "$summary" ] || summary="summary: $level $mode $corner: FAIL, no summary in $log"
        fi
        echo "$summary" >> "$folder/summary.txt"
    done
    echo "standalone-sdc: summary of $folder"
    cat "$folder/summary.txt"
    if [ "$failed" -gt 0 ]; then
        echo "standalone-sdc: FAIL, $failed of $count sets differ or could not run" | tee -a "$folder/summary.txt"
        return 1
    fi
    echo "standalone-sdc: PASS, $count sets time the same within 1 ps" | tee -a "$folder/summary.txt"
}

case $action in
    write)
        folder=$build/write
        rm -rf "$folder"
        mkdir -p "$folder/logs" "$folder/constraints"
        for level in $levels; do
            for mode in $modes; do
                for corner in $corners; do
                    echo "standalone-sdc: writing ${level}_${mode}_$corner.sdc from $views"
                    start write_one "$level" "$mode" "$corner" "$folder"
                done
            done
        done
        wait
        failed=0
        printf 'level\tmode\tcorner\tmean_ns\tclock_pins\tearly_ns\tlate_ns\tflow_reference_pin\tpin_early_offset_ps\tpin_late_offset_ps\n' > "$folder/figures.tsv"
        for level in $levels; do
            for mode in $modes; do
                for corner in $corners; do
                    log=$folder/logs/${level}_${mode}_$corner.log
                    grep -E '^(registers|flow reference|wrote|FAIL)' "$log" | sed "s/^/    ${level}_${mode}_$corner: /"
                    figure=$(sed -n 's/^figure: //p' "$log")
                    if [ "$(cat "$log.status")" != 0 ] || [ -z "$figure" ]; then
                        echo "standalone-sdc: FAIL ${level}_${mode}_$corner, see $log"
                        failed=$((failed + 1))
                    else
                        tr ' ' '\t' <<< "$figure" >> "$folder/figures.tsv"
                    fi
                done
            done
        done
        if [ "$failed" -gt 0 ]; then
            echo "standalone-sdc: FAIL, $failed files not written"
            exit 1
        fi
        column -t -s $'\t' "$folder/figures.tsv"
        echo "standalone-sdc: wrote $(ls "$folder/constraints" | wc -l) files in $folder/constraints"
        ;;
    check)
        sdc_dir=${3:-$views/constraints}
        combinations=""
        for level in $levels; do
            for mode in $modes; do
                for corner in $corners; do
                    combinations="$combinations $level:$mode:$corner"
                done
            done
        done
        check_all "$sdc_dir" "$build/check" "$combinations"
        ;;
    check-bad)
        # Move the reference of one file by 5 ps, which must fail the comparison
        sdc_dir=${3:-$views/constraints}
        bad=$build/bad/constraints
        rm -rf "$build/bad"
        mkdir -p "$bad"
        good=$sdc_dir/rch_top_func_slow.sdc
        if [ ! -f "$good" ]; then
            echo "standalone-sdc: FAIL, $good is missing"
            exit 1
        fi
        awk '/^set clk_core_arrival / { $3 = sprintf("%.4f", $3 + 0.005); moved = 1 } { print } END { exit !moved }' \
            "$good" > "$bad/rch_top_func_slow.sdc" || { echo "standalone-sdc: FAIL, no reference figure in $good"; exit 1; }
        echo "standalone-sdc: bad input, $(grep '^set clk_core_arrival ' "$good") moved to $(grep '^set clk_core_arrival ' "$bad/rch_top_func_slow.sdc")"
        if check_all "$bad" "$build/bad/check" "rch_top:func:slow" > "$build/bad/check.log" 2>&1; then
            cat "$build/bad/check.log"
            echo "standalone-sdc: FAIL, a reference moved by 5 ps passed the comparison"
            exit 1
        fi
        grep -E 'FAIL' "$build/bad/check.log" | head -n 5
        grep -E '^summary: ' "$build/bad/check.log"
        if ! grep -q '^summary: rch_top func slow: .*: FAIL$' "$build/bad/check.log"; then
            echo "standalone-sdc: FAIL, the comparison failed without its summary line (see $build/bad/check.log)"
            exit 1
        fi
        echo "standalone-sdc: the comparison failed on the moved reference, as it must"
        ;;
    *)
        echo "usage: scripts/standalone_sdc.sh write|check|check-bad [VIEWS [SDC_FOLDER]]"
        exit 2
        ;;
esac
