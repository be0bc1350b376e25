#!/usr/bin/env bash
# Flat timing and clock report sessions
set -uo pipefail
cd "$(dirname "$0")/.."

check=${1:-timing}
export FLAT_REPORT_DIR=${FLAT_REPORT_DIR:-build/flat-timing}
mkdir -p "$FLAT_REPORT_DIR"
failed=0
unannotated=0
count=0

# Run one session and show its figures; the status tells PASS (0), FAIL (1) or NO PASS (2)
run_session() {
    local script=$1 mode=$2 corner=$3 log=$4
    echo "flat-timing: $script, mode $mode, corner $corner, log $log"
    FLAT_MODE=$mode FLAT_CORNER=$corner sta -no_init -exit "$script" > "$log" 2>&1
    local status=$?
    grep -E '^(FAIL|PASS|NO PASS|parasitics: NOT|annotation:|port reference:|setup |hold |top port|u_bank[0-9] +(into|out of|clock pin)|u_conv +(adc|dac)_data|broadcast:|code epoch:|top +[0-9]+ registers|u_bank[0-9] +[0-9]+ registers|ADC|DAC)' "$log" \
        | grep -Ev ' pins, setup ' | sed 's/^/    /'
    local verdict
    verdict=$(grep -E '^(PASS|NO PASS|FAIL) (flat timing|clock report)|^FAIL cannot run' "$log" | tail -n 1)
    if [ -z "$verdict" ]; then
        echo "    FAIL: no verdict (exit status $status), last lines of $log:"
        tail -n 5 "$log" | sed 's/^/        /'
        return 1
    fi
    case "$status:$verdict" in
        "0:PASS"*) return 0 ;;
        "2:NO PASS"*) return 2 ;;
        *) return 1 ;;
    esac
}

# Run a session on a wrong expectation or input, which must fail with the given line
expect_failure() {
    local name=$1 script=$2 pattern=$3
    shift 3
    local log=$FLAT_REPORT_DIR/bad_$name.log
    count=$((count + 1))
    echo "flat-timing: bad input '$name' ($*), must fail with '$pattern'"
    env "$@" FLAT_MODE=func FLAT_CORNER=slow FLAT_REPORT_DIR="$FLAT_REPORT_DIR/bad_$name" \
        sta -no_init -exit "$script" > "$log" 2>&1
    local status=$?
    if [ "$status" -eq 1 ] && grep -Eq "$pattern" "$log"; then
        grep -E "$pattern" "$log" | sed 's/^/    /'
        echo "    failed as it must"
    else
        echo "    NOT SEEN: exit status $status, no line '$pattern' in $log"
        failed=$((failed + 1))
    fi
}

case $check in
    timing)
        for mode in func capture shift; do
            for corner in slow fast; do
                count=$((count + 1))
                run_session scripts/flat_timing.tcl $mode $corner "$FLAT_REPORT_DIR/timing_${mode}_$corner.log"
                case $? in
                    1) failed=$((failed + 1)) ;;
                    2) unannotated=$((unannotated + 1)) ;;
                esac
            done
        done

        # Time the worst paths of the top, with the banks as cells, and the same paths flat
        for case in "func slow max" "capture slow max" "func fast min" "capture fast min"; do
            read -r mode corner side <<< "$case"
            for view in hier flat; do
                count=$((count + 1))
                log=$FLAT_REPORT_DIR/compare_${view}_${side}_${mode}_$corner.log
                echo "flat-timing: scripts/compare_timing.tcl, $view, $side, mode $mode, corner $corner, log $log"
                if COMPARE_VIEW=$view COMPARE_SIDE=$side FLAT_MODE=$mode FLAT_CORNER=$corner \
                    sta -no_init -exit scripts/compare_timing.tcl > "$log" 2>&1 && grep -q '^PASS compare' "$log"; then
                    grep -E '^(paths:|PASS)' "$log" | sed 's/^/    /'
                else
                    echo "    FAIL: the session did not finish, last lines of $log:"
                    tail -n 5 "$log" | sed 's/^/        /'
                    failed=$((failed + 1))
                fi
            done
        done
        count=$((count + 1))
        if ! "${PYTHON_EXE:-python3}" scripts/compare_timing.py "$FLAT_REPORT_DIR" --output "$FLAT_REPORT_DIR/compare.rst" \
            > "$FLAT_REPORT_DIR/compare.log" 2>&1; then
            failed=$((failed + 1))
        fi
        grep -E '^compare-timing: (FAIL|PASS|Flat|The lower)' "$FLAT_REPORT_DIR/compare.log" | sed 's/^/    /'
        ;;
    clock)
        for corner in slow fast; do
            count=$((count + 1))
            run_session scripts/clock_report.tcl func $corner "$FLAT_REPORT_DIR/clock_func_$corner.log"
            case $? in
                1) failed=$((failed + 1)) ;;
                2) unannotated=$((unannotated + 1)) ;;
            esac
        done
        ;;
    timing-bad)
        expect_failure port_reference scripts/flat_timing.tcl '^FAIL port reference: .* lies in a bank or a macro' FLAT_PORT_REFERENCE=banks
        expect_failure reference_window scripts/flat_timing.tcl "^FAIL port reference: .* from the top's mean, more than 0.0 ns" FLAT_REFERENCE_WINDOW=0.0
        expect_failure port_groups scripts/flat_timing.tcl '^FAIL u_bank0: the port groups hold [0-9]+ pins, not its [0-9]+ signal ports' \
            FLAT_PORT_GROUPS="bcast_ bcast_* rep_ rep_* ctl_ ctl_* res_ res_* rst_n rst_n"
        expect_failure broadcast scripts/flat_timing.tcl '^FAIL broadcast: [0-9]+ cycles after the read, more than 2' FLAT_BROADCAST_MAX=2
        expect_failure epoch scripts/flat_timing.tcl '^FAIL code epoch: [0-9]+ cycles to the DAC pins, more than 4' FLAT_EPOCH_MAX=4
        if [ "${FLAT_NO_SPEF:-0}" = 1 ]; then
            echo "flat-timing: bad input 'bank_spef' left out, because FLAT_NO_SPEF=1 reads no parasitics"
        else
            expect_failure bank_spef scripts/flat_timing.tcl '^FAIL cannot run: [0-9]+ drivers lack parasitics' \
                FLAT_SPEF_BANKS="u_bank0 u_bank1 u_bank2"
        fi

        # Mix two sessions on different parasitics in one folder, which the excerpts must refuse
        count=$((count + 1))
        mixed=$FLAT_REPORT_DIR/bad_excerpts
        echo "flat-timing: bad input 'excerpts' (two sessions on different parasitics), must fail with 'run on other inputs'"
        rm -rf "$mixed"
        mkdir -p "$mixed"
        if [ -f "$FLAT_REPORT_DIR/bad_broadcast/flat_func_slow.rpt" ]; then
            cp "$FLAT_REPORT_DIR/bad_broadcast/flat_func_slow.rpt" "$mixed/"
            sed 's/^top parasitics: .*/top parasitics: other.spef/' "$mixed/flat_func_slow.rpt" > "$mixed/flat_func_fast.rpt"
        fi
        "${PYTHON_EXE:-python3}" scripts/flat_excerpts.py "$mixed" > "$mixed.log" 2>&1
        status=$?
        if [ "$status" -eq 1 ] && grep -q 'run on other inputs' "$mixed.log"; then
            grep 'run on other inputs' "$mixed.log" | sed 's/^/    /'
            echo "    failed as it must"
        else
            echo "    NOT SEEN: exit status $status, no line 'run on other inputs' in $mixed.log"
            failed=$((failed + 1))
        fi

        # Ask the converter pins for more slack than they have, which the comparison must refuse
        count=$((count + 1))
        echo "flat-timing: bad input 'converter_min' (1.0 ns asked of the converter pins), must fail with 'under 1.0000 ns'"
        "${PYTHON_EXE:-python3}" scripts/compare_timing.py "$FLAT_REPORT_DIR" --converter-min 1.0 > "$FLAT_REPORT_DIR/bad_compare.log" 2>&1
        status=$?
        if [ "$status" -eq 1 ] && grep -q 'under 1.0000 ns' "$FLAT_REPORT_DIR/bad_compare.log"; then
            grep 'under 1.0000 ns' "$FLAT_REPORT_DIR/bad_compare.log" | sed 's/^/    /'
            echo "    failed as it must"
        else
            echo "    NOT SEEN: exit status $status, no line 'under 1.0000 ns' in $FLAT_REPORT_DIR/bad_compare.log"
            failed=$((failed + 1))
        fi
        ;;
    clock-bad)
        expect_failure insertion scripts/clock_report.tcl '^FAIL top: latest clock arrival' CLOCK_TOP_MAX=0.2
        expect_failure skew scripts/clock_report.tcl '^FAIL u_bank0: skew into the bank' CLOCK_SKEW_LIMIT=0.01
        ;;
    *)
        echo "usage: scripts/flat_timing.sh timing|clock|timing-bad|clock-bad"
        exit 2
        ;;
esac

# Write the boundary table and the excerpts from every session in the folder
case $check in
    timing|clock)
        echo "flat-timing: excerpts of $FLAT_REPORT_DIR"
        count=$((count + 1))
        if ! "${PYTHON_EXE:-python3}" scripts/flat_excerpts.py "$FLAT_REPORT_DIR"; then
            echo "    FAIL: scripts/flat_excerpts.py could not write the excerpts"
            failed=$((failed + 1))
        fi
        ;;
esac

# Pass only when every step passed on annotated parasitics
if [ "$failed" -gt 0 ]; then
    echo "flat-timing: FAIL $check, $failed of $count steps failed"
    exit 1
fi
if [ "$unannotated" -gt 0 ]; then
    echo "flat-timing: NO PASS $check, $unannotated of $count steps ran without parasitics"
    exit 2
fi
echo "flat-timing: PASS $check, $count steps"
