#!/usr/bin/env bash
# Scan enable timing at both levels
set -uo pipefail
cd "$(dirname "$0")/.."

action=${1:-check}
views=${2:-build/handoff}
build=${SCAN_ENABLE_BUILD:-build/scan-enable}
mkdir -p "$build"

# Run one level at one corner into a log of its own
run_one() {
    local level=$1 corner=$2 bad=$3 log=$4
    SDC_VIEWS=$views SDC_LEVEL=$level SDC_MODE=shift SDC_CORNER=$corner SCAN_ENABLE_BAD=$bad \
        sta -no_init -exit scripts/check_scan_enable.tcl > "$log" 2>&1
}

case $action in
    check)
        failed=0
        for level in rch_top rch_bank; do
            for corner in slow fast; do
                log=$build/${level}_$corner.log
                echo "scan-enable: $level, shift, $corner"
                run_one $level $corner 0 "$log"
                status=$?
                grep -E '^(PASS|FAIL)' "$log" | sed 's/^/    /'
                if [ $status -ne 0 ]; then
                    grep -q '^FAIL' "$log" || tail -5 "$log" | sed 's/^/    /'
                    failed=$((failed + 1))
                fi
            done
        done
        if [ $failed -ne 0 ]; then
            echo "scan-enable: FAIL, $failed of 4 sessions"
            exit 1
        fi
        echo "scan-enable: PASS, scan_en timed for setup and hold in shift at both corners of both levels, with both arcs in the views"
        ;;
    check-bad)
        for level in rch_top rch_bank; do
            log=$build/${level}_fast_bad.log
            echo "scan-enable-bad: $level, shift, fast, scan_en held at 1"
            if run_one $level fast 1 "$log"; then
                echo "scan-enable-bad: FAIL, the check passed on $level with scan_en held"
                exit 1
            fi
            if ! grep -q "^FAIL $level shift fast hold: no path from scan_en" "$log"; then
                tail -5 "$log"
                echo "scan-enable-bad: FAIL, $level failed without the missing hold path"
                exit 1
            fi
            grep '^FAIL' "$log" | sed 's/^/    /'
            log=$build/${level}_fast_bad_view.log
            echo "scan-enable-bad: $level, shift, fast, view without hold arcs"
            if run_one $level fast view "$log"; then
                echo "scan-enable-bad: FAIL, the check passed on $level's view without hold arcs"
                exit 1
            fi
            if ! grep -q "^FAIL $level fast view: scan_en has no hold_rising arc" "$log"; then
                tail -5 "$log"
                echo "scan-enable-bad: FAIL, $level failed without the missing hold arc"
                exit 1
            fi
            grep '^FAIL' "$log" | sed 's/^/    /'
        done
        echo "scan-enable-bad: PASS, the check fails at both levels with scan_en held and with views that lack its hold arc"
        ;;
    *)
        echo "usage: $0 check|check-bad [views]"
        exit 2
        ;;
esac
