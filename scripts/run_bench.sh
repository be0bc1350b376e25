#!/usr/bin/env bash
# Top-level testbench build and runs
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# Take the RTL list from design.json, else the rtl folder with the package first
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a rtl <<< "$RTL_FILES"
elif [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("views/rch_conv.v")))')
else
  rtl=(rtl/rch_pkg.sv $(ls rtl/*.sv | grep -v '/rch_pkg.sv$'))
fi

# Kit memory models, the local clock-gate model and the bench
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

# Defines for the RTL and the bench together (RCH_DEFINES, else the bench's
# defines in design.json) and for the RTL alone (RCH_RTL_DEFINES), each as
# -DNAME or -DNAME=VALUE words
if [ -z "${RCH_DEFINES+set}" ] && [ -f design.json ]; then
  RCH_DEFINES=$(python3 -c 'import json; print(" ".join(f"-D{name}={value}" for name, value in (json.load(open("design.json"))["bench"].get("defines") or {}).items()))')
fi
read -r -a defines <<< "${RCH_DEFINES:-}"
read -r -a rtl_defines <<< "${RCH_RTL_DEFINES:-}"
for word in "${defines[@]}" "${rtl_defines[@]}"; do
  if ! [[ "$word" =~ ^-D[A-Za-z_][A-Za-z0-9_]*(=[^[:space:]]*)?$ ]]; then
    echo "Bench build failed: $word is not of the form -DNAME or -DNAME=VALUE"
    exit 1
  fi
done

# Set the RTL-only defines in a header before the RTL and clear them after
# it, because Verilator reads every file as one compilation unit. A name
# that RCH_DEFINES also gives is taken off the command line, whose defines
# no file can override, and gets its value back after the RTL.
command_defines=()
for word in "${defines[@]}"; do
  name=${word%%=*}
  case " ${rtl_defines[*]} " in
    *" $name "* | *" $name="*) ;;
    *) command_defines+=("$word") ;;
  esac
done
if [ ${#rtl_defines[@]} -gt 0 ]; then
  : > "$build/rtl_defines.vh"
  : > "$build/rtl_undefines.vh"
  for word in "${rtl_defines[@]}"; do
    name=${word#-D}
    name=${name%%=*}
    value=1
    if [[ "$word" == *=* ]]; then
      value=${word#*=}
    fi
    echo "\`define $name $value" >> "$build/rtl_defines.vh"
    echo "\`undef $name" >> "$build/rtl_undefines.vh"
    for both in "${defines[@]}"; do
      if [ "${both%%=*}" = "-D$name" ]; then
        both_value=1
        if [[ "$both" == *=* ]]; then
          both_value=${both#*=}
        fi
        echo "\`define $name $both_value" >> "$build/rtl_undefines.vh"
      fi
    done
  done
  rtl=("$build/rtl_defines.vh" "${rtl[@]}" "$build/rtl_undefines.vh")
fi

# Leave out bench files that the list already holds
kept=()
for file in "${bench[@]}"; do
  case " ${rtl[*]} " in
    *" $file "*) ;;
    *) kept+=("$file") ;;
  esac
done
bench=("${kept[@]}")

tests=(workload replays code_end doppler result_hold reset backpressure chip_limit)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# Build
echo "Building the bench in $build/obj (log in $build/build.log)"
if [ ${#defines[@]} -gt 0 ] || [ ${#rtl_defines[@]} -gt 0 ]; then
  echo "Defines: ${defines[*]:-none} for the RTL and the bench, ${rtl_defines[*]:-none} for the RTL alone"
fi
if ! verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL "${command_defines[@]}" \
    --top-module rch_tb -Mdir "$build/obj" -o rch_tb \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "Bench build failed"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

# Run each test from the project's root
passed=0
failed=0
total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  log="$build/$test.log"
  echo "Running $test"
  start=$(date +%s.%N)
  "$build/obj/rch_tb" "+test=$test" "+period_ns=${PERIOD_NS:-8.695}" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '  %-14s PASS  %6.1f s\n' "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf '  %-14s FAIL  %6.1f s  (%s)\n' "$test" "$seconds" "$log"
    grep -m 5 'BENCH FAIL' "$log" | sed 's/^/    /' || true
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'All runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
