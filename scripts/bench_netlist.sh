#!/usr/bin/env bash
# Top-level testbench on gate-level netlists
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "BENCH NETLIST FAIL: $1"
  exit 1
}

# Take the netlists, the bench's layout revision and the test from the environment
read -r -a top_netlist <<< "${TOP_NETLIST:-}"
bank_netlist=${BANK_NETLIST:-}
revision=${BENCH_REVISION:-}
test=${BENCH_TEST:-reset}
build=${BENCH_BUILD:-build/bench-netlist/revision-${revision:-default}}
time_limit=${BENCH_TIME_LIMIT:-1200}

if [ ${#top_netlist[@]} -eq 0 ] || [ -z "$bank_netlist" ]; then
  fail "TOP_NETLIST and BANK_NETLIST must both be given"
fi
for file in "${top_netlist[@]}" "$bank_netlist"; do
  [ -f "$file" ] || fail "missing netlist $file"
done
if [ -n "$revision" ] && ! [[ "$revision" =~ ^[0-9]+$ && "$revision" -le 255 ]]; then
  fail "BENCH_REVISION must be empty or a number from 0 to 255, not $revision"
fi
command -v verilator > /dev/null || fail "verilator is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# Kit memory models
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "missing kit model $file"
done
mkdir -p "$build"

# Write the cell models from the kit's Liberty, as the scan simulation does.
# The kit's Verilog models take their inputs through the delayed nets of
# their timing checks, which Verilator never drives, since it ignores
# specify blocks. The Liberty has no clock gate, whose model is in tb/cells.
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$liberty" ] || fail "missing kit Liberty $liberty"
command -v yosys > /dev/null || fail "yosys is not on PATH"
if ! yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/sg13g2_stdcell.v" \
    > /dev/null 2>&1; then
  fail "yosys could not write the cell models (log in $build/cells.log)"
fi
echo "Cell models: $(grep -c '^module ' "$build/sg13g2_stdcell.v") cells from $liberty"
models+=("$build/sg13g2_stdcell.v" tb/cells/sg13g2_slgcp_1.v)

# Set the bench's revision after the design files, which may define their own
{
  echo '`undef RCH_LAYOUT_REVISION'
  if [ -n "$revision" ]; then
    echo "\`define RCH_LAYOUT_REVISION $revision"
  fi
} > "$build/bench_revision.vh"
bench=(
  "$build/bench_revision.vh"
  tb/rch_conv_pkg.sv
  tb/rch_tb_pkg.sv
  tb/rch_conv_model.sv
  tb/rch_tb_monitor.sv
  tb/rch_tb.sv
)

# Build
echo "Top: ${top_netlist[*]}"
echo "Bank: $bank_netlist"
echo "Bench layout revision: ${revision:-2 (no define)}"
echo "Building the bench in $build/obj (log in $build/build.log)"
start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
    --top-module rch_tb -Mdir "$build/obj" -o rch_tb \
    "${models[@]}" "${top_netlist[@]}" "$bank_netlist" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  fail "bench build failed"
fi
echo "  build took $(( $(date +%s) - start )) s"

# Run the one test from the project's root, stopped if it runs past the limit
log="$build/$test.log"
echo "Running $test (log in $log)"
start=$(date +%s)
status=0
timeout "$time_limit" "$build/obj/rch_tb" "+test=$test" "+period_ns=${PERIOD_NS:-8.695}" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 124 ]; then
  fail "$test ran past the limit of $time_limit s"
fi
grep -m 10 'BENCH FAIL' "$log" | sed 's/^/    /' || true
grep -E '^BENCH run .* ended' "$log" | sed 's/^/    /' || true
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
  printf '  %-14s PASS  %6d s\n' "$test" "$seconds"
  echo "1 passed, 0 failed"
else
  printf '  %-14s FAIL  %6d s  (%s)\n' "$test" "$seconds" "$log"
  echo "0 passed, 1 failed"
  exit 1
fi
