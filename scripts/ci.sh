#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
flow=$out/flow
bank_results=$flow/results/ihp-sg13g2/rch_bank/base
top_results=$flow/results/ihp-sg13g2/rch_top/base
threads=${CI_THREADS:-8}
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
failures=()

# Run one step, log it, and count it
step() {
    local name=$1
    shift
    local log=$out/$name.log
    local start=$SECONDS
    echo "ci: $name ..."
    if "$@" > "$log" 2>&1; then
        echo "ci: $name passed ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Accept a sign-off run only if it ends in PASS or PARTIAL and no check failed
signoff_step() {
    signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
}

# Check that the committed cases are what the model writes
step cases ${PYTHON:-python3} model/gen_cases.py --check

# Check the top's sources, bench, coverage and mutants
step top_function signoff_step signoff/rch_top.toml --only lock,design,bench,coverage,mutants --out $out/signoff_top

# Simulate reset in four states, and see the simulation fail with no reset
step reset_sim make reset-sim
step reset_sim_fails_without_reset make reset-sim-bad

# Follow every replayed sample from its store read to the banks, and see the
# count fail on a reader that holds each word for its four samples
step latency_sim make latency-sim
step latency_sim_fails_on_held_word make latency-sim-bad

# Check the bank's sources and its bench in place
step bank_function signoff_step signoff/rch_bank.toml --only lock,design,bench --out $out/signoff_bank

# See the strict antenna check fail on a gate on a long line without a
# diode, and the TopMetal2 rules fail on lines 4.0 um apart
step antenna_check_fails_without_diode make -f flow.mk antenna-check-bad CHECK_DIR=$out/checks
step drc_tables_fail_on_close_lines make -f flow.mk drc-tables-bad CHECK_DIR=$out/checks

# Take the bank through placement, then its abstract, then the top's synthesis
step bank_synth make -f flow.mk bank-synth FLOW_WORK=$flow NUM_CORES=$threads
step bank_place make -f flow.mk bank-place FLOW_WORK=$flow NUM_CORES=$threads
step bank_placed_checks env ODB=$bank_results/3_place.odb openroad -no_init -exit scripts/check_placed.tcl
step bank_floorplan env CHECK_LEVEL=rch_bank CHECK_ODB=$bank_results/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
step bank_floorplan_fails_on_wrong_targets bash -c "! CHECK_WRONG=1 CHECK_LEVEL=rch_bank CHECK_ODB=$bank_results/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl"
step bank_scan_shift env LEVEL=rch_bank NETLIST=$bank_results/3_place.odb /usr/bin/python3 scripts/scan_shift.py
step bank_scan_shift_fails_on_wrong_length bash -c "! SCAN_SIM_WRONG=1 LEVEL=rch_bank NETLIST=$bank_results/3_place.odb /usr/bin/python3 scripts/scan_shift.py > $out/scan_wrong.log 2>&1 && grep '^chain  0: .*FAIL' $out/scan_wrong.log"
step bank_placed_diodes env CHECK_ODB=$bank_results/3_place.odb CHECK_KINDS="port block" CHECK_SKIP_NETS=clk_core openroad -no_init -exit scripts/check_diodes.tcl
step bank_placed_diodes_fail_on_small_radius bash -c "! CHECK_WRONG=1 CHECK_ODB=$bank_results/3_place.odb CHECK_KINDS='port block' CHECK_SKIP_NETS=clk_core openroad -no_init -exit scripts/check_diodes.tcl"
step bank_early signoff_step signoff/rch_bank.toml --early $bank_results/3_place.odb --out $out/signoff_bank_early
step top_synth make -f flow.mk top-synth FLOW_WORK=$flow NUM_CORES=$threads ABSTRACT_STAGE=3_place
step top_early signoff_step signoff/rch_top.toml --early $top_results/1_2_yosys.v -D flow=$flow -D variant=base -D bank_variant=base --out $out/signoff_top_early

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
