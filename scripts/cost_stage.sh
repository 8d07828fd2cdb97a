#!/usr/bin/env bash
# usage: scripts/cost_stage.sh RTL_DIR OUT_DIR
# Runs tests/cases/cost_stage_tb.sv on RTL_DIR's ibc_lane_cost with Verilator. Passes when the bench
# prints COST_STAGE PASS and no COST_STAGE FAIL.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:?usage: scripts/cost_stage.sh RTL_DIR OUT_DIR}
out=${2:?usage: scripts/cost_stage.sh RTL_DIR OUT_DIR}

for tool in verilator make timeout; do
  command -v $tool > /dev/null || { echo "COST_STAGE FAIL: $tool not found"; exit 1; }
done
for file in "$rtl/ibc_pkg.sv" "$rtl/ibc_lane_cost.sv" tests/cases/cost_stage_tb.sv; do
  [ -f "$file" ] || { echo "COST_STAGE FAIL: $file not found"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out/obj" \
  --top-module cost_stage_tb -o bench "$rtl/ibc_pkg.sv" "$rtl/ibc_lane_cost.sv" tests/cases/cost_stage_tb.sv \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "COST_STAGE FAIL: build"; exit 1; }
timeout 300 "$out/obj/bench" > "$out/run.log" 2>&1
status=$?
grep -E '^COST_STAGE' "$out/run.log"
[ $status -eq 0 ] || { echo "COST_STAGE FAIL: simulator exit $status"; exit 1; }
grep -q '^COST_STAGE FAIL' "$out/run.log" && exit 1
grep -q '^COST_STAGE PASS$' "$out/run.log" || { echo "COST_STAGE FAIL: no verdict in $out/run.log"; exit 1; }
