#!/usr/bin/env bash
# usage: scripts/bench_tree.sh TREE OUT RUN...
# Builds ibc_search_tb with Verilator from TREE's rtl/, model/ and tb/ and runs it once for each RUN,
# a quoted list of plusargs such as "+test=random +seed=1". A run passes when its last line is
# BENCH PASS, as signoff judges it.
set -uo pipefail
cd "$(dirname "$0")/.."

tree=${1:?usage: scripts/bench_tree.sh TREE OUT RUN...}
out=${2:?usage: scripts/bench_tree.sh TREE OUT RUN...}
shift 2
[ $# -gt 0 ] || { echo "BENCH_TREE FAIL: no run given"; exit 1; }

for tool in verilator make timeout; do
  command -v $tool > /dev/null || { echo "BENCH_TREE FAIL: $tool not found"; exit 1; }
done
for file in "$tree/rtl/ibc_pkg.sv" "$tree/model/ibc_model_pkg.sv" "$tree/tb/ibc_search_tb.sv" tests/cases/icg_model.sv; do
  [ -f "$file" ] || { echo "BENCH_TREE FAIL: $file not found"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
sources="$tree/rtl/ibc_pkg.sv $(ls "$tree"/rtl/*.sv | grep -v '/ibc_pkg.sv$' | tr '\n' ' ')"

# two build threads, the bench's own budget
timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -j 2 --x-initial unique --x-assign unique --Mdir "$out/obj" \
  --top-module ibc_search_tb -o bench tests/cases/icg_model.sv "$tree/model/fakeram7_128x64.sv" $sources \
  "$tree/model/ibc_model_pkg.sv" "$tree/tb/ibc_stimulus_pkg.sv" "$tree/tb/ibc_search_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "BENCH_TREE FAIL: build"; exit 1; }

passed=0
failed=0
for run in "$@"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 $run +period_ns=0.889 > "$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' "$log" || tail -n 1 "$log")"
  fi
done
echo "bench_tree: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
