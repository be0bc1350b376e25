#!/usr/bin/env bash
# Broadcast latency simulation

# This runs the RTL only, with the kit's functional memory models. It does
# not simulate the netlists, whose register depth flat timing counts, and it
# sees only the replays that the chosen bench runs make. The register beside
# each store is taken to load at every edge and is checked by value, so a
# register that held a word while the store read an equal word is not seen.
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "LATENCY SIM FAIL: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Take the build folder, the runs, the limit and a replacement reader from the environment
build=${LATENCY_BUILD:-build/latency-sim}
read -r -a tests <<< "${LATENCY_TESTS:-replays workload}"
limit=${LATENCY_MAX:-}
reader=${LATENCY_READER:-}
jobs=${LATENCY_JOBS:-4}
time_limit=${LATENCY_TIME_LIMIT:-300}
monitor=tests/latency/rch_latency_monitor.sv

if [ ${#tests[@]} -eq 0 ]; then
  fail "LATENCY_TESTS names no bench run"
fi
if [ -n "$limit" ] && ! [[ "$limit" =~ ^[0-9]+$ ]]; then
  fail "LATENCY_MAX must be a whole number of cycles, not $limit"
fi
command -v verilator > /dev/null || fail "verilator is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f design.json ] || fail "design.json is missing"
[ -f "$monitor" ] || fail "$monitor is missing"

# Take the RTL list from design.json, with the replay reader replaced if asked
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("views/rch_conv.v")))')
[ ${#rtl[@]} -gt 0 ] || fail "design.json lists no RTL"
if [ -n "$reader" ]; then
  [ -f "$reader" ] || fail "missing reader $reader"
  found=0
  for index in "${!rtl[@]}"; do
    if [ "${rtl[$index]}" = rtl/rch_replay_reader.sv ]; then
      rtl[$index]=$reader
      found=1
    fi
  done
  [ "$found" -eq 1 ] || fail "design.json does not list rtl/rch_replay_reader.sv"
  echo "Replay reader: $reader in place of rtl/rch_replay_reader.sv"
fi

# Kit memory models, the local clock-gate model, the bench and the monitor
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  tb/cells/sg13g2_slgcp_1.v
)
bench=(
  tb/rch_conv_pkg.sv
  tb/rch_tb_pkg.sv
  tb/rch_conv_model.sv
  tb/rch_tb_monitor.sv
  tb/rch_tb.sv
)
for file in "${models[@]}" "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

# Build with the monitor as a second top module beside the bench, since
# Verilator keeps every module that nothing instantiates as a top. The C++
# is compiled without optimisation, which takes a third of the time of the
# bench's own build, and the runs are short.
rm -rf "$build/obj"
rm -f "$build"/*.log
mkdir -p "$build"
echo "Building the bench with the latency monitor in $build/obj (log in $build/build.log)"
start=$(date +%s)
if ! verilator --binary --timing -j "$jobs" -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL \
    -Mdir "$build/obj" -o rch_tb --prefix Vrch_tb -MAKEFLAGS OPT_FAST=-O0 \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" "$monitor" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  fail "build failed"
fi
echo "  build took $(( $(date +%s) - start )) s, top modules: $(sed -n "s/.*Top module '\([^']*\)'.*/\1/p" "$build/build.log" | tr '\n' ' ')"

# Run each bench run from the project's root
plusargs=("+period_ns=${PERIOD_NS:-8.695}")
if [ -n "$limit" ]; then
  plusargs+=("+latency_max=$limit")
fi
passed=0
failed=0
store0=0
store1=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  echo "Running $test (log in $log)"
  start=$(date +%s)
  status=0
  timeout "$time_limit" "$build/obj/rch_tb" "+test=$test" "${plusargs[@]}" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  # Judge the bench and the monitor apart
  bench_verdict=FAIL
  if grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    bench_verdict=PASS
  fi
  latency_verdict=FAIL
  if grep -q '^LATENCY PASS' "$log" && ! grep -q '^LATENCY FAIL' "$log"; then
    latency_verdict=PASS
  fi
  if [ "$status" -eq 124 ]; then
    echo "  $test ran past the limit of $time_limit s"
    bench_verdict=FAIL
    latency_verdict=FAIL
  elif ! grep -q '^LATENCY checked' "$log"; then
    echo "  $test printed no monitor report"
    latency_verdict=FAIL
  fi
  grep -m 5 'BENCH FAIL' "$log" | sed 's/^/    /' || true
  grep '^LATENCY' "$log" | sed 's/^/    /' || true

  # Add up the captures of each store
  counts=$(sed -n 's/^LATENCY checked .*from u_store0 \([0-9]*\), u_store1 \([0-9]*\)$/\1 \2/p' "$log")
  if [ -n "$counts" ]; then
    store0=$((store0 + ${counts% *}))
    store1=$((store1 + ${counts#* }))
  fi

  if [ "$bench_verdict" = PASS ] && [ "$latency_verdict" = PASS ]; then
    passed=$((passed + 1))
    printf '  %-14s PASS  %4d s  (bench PASS, latency PASS)\n' "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf '  %-14s FAIL  %4d s  (bench %s, latency %s)\n' "$test" "$seconds" "$bench_verdict" "$latency_verdict"
  fi
done

# See that both stores were replayed in the runs
echo "Bank captures from u_store0: $store0, from u_store1: $store1"
if [ "$store0" -eq 0 ] || [ "$store1" -eq 0 ]; then
  echo "LATENCY SIM FAIL: the runs did not replay both sample stores"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
