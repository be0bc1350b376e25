#!/usr/bin/env bash
# Bench on a netlist of the top
set -euo pipefail
cd "$(dirname "$0")/.."

revision=${RCH_LAYOUT_REVISION:-1}
expect=${BENCH_EXPECT:-pass}
build=${BENCH_NETLIST_DIR:-build/bench-netlist}
mkdir -p "$build"
netlist=$build/rch_top.v
rm -f "$netlist"

fail() {
  echo "BENCH NETLIST FAIL: $*"
  exit 1
}

# Check the tool and the inputs
command -v yosys > /dev/null || fail "yosys is not on the path"
case "$expect" in
  pass | id-fail) ;;
  *) fail "BENCH_EXPECT is '$expect', not pass or id-fail" ;;
esac
if [ -n "${TOP_NETLIST:-}" ]; then
  for file in "$TOP_NETLIST" "${BANK_NETLIST:-}"; do
    [ -f "$file" ] || fail "no netlist '$file' (set TOP_NETLIST and BANK_NETLIST)"
  done
fi

# Write the netlist
echo "Writing the netlist in $netlist (log in $build/yosys.log)"
if ! RCH_LAYOUT_REVISION=$revision BENCH_NETLIST=$netlist \
    yosys -q -l "$build/yosys.log" -c scripts/bench_netlist.tcl > "$build/yosys.out" 2>&1; then
  grep -E 'ERROR' "$build/yosys.log" | head -5
  fail "Yosys stopped"
fi
[ -s "$netlist" ] || fail "Yosys wrote no netlist"
grep '^bench netlist:' "$build/yosys.log" || fail "the Yosys log names no source"

# Add the bank's RTL to a netlist synthesised from the top's RTL
files=("$netlist")
if [ -z "${TOP_NETLIST:-}" ]; then
  files=(rtl/rch_pkg.sv rtl/rch_reset_sync.sv rtl/rch_clock_gate.sv rtl/rch_sram_*.sv rtl/rch_bank*.sv "$netlist")
fi

# Choose the runs that read ID when they are to fail on it
tests=()
if [ "$expect" = id-fail ]; then
  tests=(replays reset backpressure chip_limit)
fi
if [ -n "${BENCH_TESTS:-}" ]; then
  read -r -a tests <<< "$BENCH_TESTS"
fi

# Run the bench
status=0
RTL_FILES="${files[*]}" BENCH_DIR=$build bash scripts/run_bench.sh "${tests[@]}" || status=$?
if [ "$expect" = pass ]; then
  [ "$status" -eq 0 ] || fail "the bench failed on the netlist"
  echo "BENCH NETLIST PASS: every run passed on the netlist"
  exit 0
fi

# Accept only failures on ID's low byte, read as the revision
[ "$status" -ne 0 ] || fail "every run passed, though the netlist is at revision $revision"
revision_byte=$(printf '%02X' "$revision")
id_lines=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  [ -f "$log" ] || fail "no log for $test"
  count=0
  while IFS= read -r line; do
    case "$line" in
      "BENCH FAIL stopping after"* | "BENCH FAIL run stopped" | "BENCH FAIL "*" errors") continue ;;
    esac
    byte=$(sed -nE 's/.*byte 2 is ([0-9A-Fa-f]{2}), expected [0-9A-Fa-f]{2}$/\1/p' <<< "$line")
    [ "${byte^^}" = "$revision_byte" ] || fail "$test: a failure other than ID's low byte: $line"
    if [[ "$line" != *"read of ID"* ]]; then
      # Look up a failing case line, which must hold a response from address 0x00
      number=$(sed -nE 's/.*expect\.txt line ([0-9]+):.*/\1/p' <<< "$line")
      [ -n "$number" ] || fail "$test: a failure not tied to a read of ID: $line"
      sed -n "${number}p" "tests/cases/$test/expect.txt" | grep -q '^P 82 00 ' \
        || fail "$test: expect.txt line $number is not a read of ID: $line"
    fi
    count=$((count + 1))
  done < <(grep 'BENCH FAIL' "$log")
  [ "$count" -gt 0 ] || fail "$test failed with no line on ID"
  echo "  $test: $count failure line(s), each on ID's low byte read as $revision_byte"
  grep -m 1 'BENCH FAIL' "$log" | sed 's/^/    first: /'
  id_lines=$((id_lines + count))
done
echo "BENCH NETLIST PASS: the runs that read ID failed on it alone ($id_lines lines), as revision $revision_byte must"
