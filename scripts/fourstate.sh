#!/usr/bin/env bash
# usage: scripts/fourstate.sh OUT_DIR [RTL_DIR]
# Four-state simulation of ibc_search from an all-x start. Icarus cannot parse the RTL's named
# struct patterns, so Yosys elaborates the RTL first. Its if and case statements become muxes,
# which carry an x select through instead of taking the else branch.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/fourstate.sh OUT_DIR [RTL_DIR]}
rtl=${2:-rtl}
flow_home=${FLOW_HOME:?FLOW_HOME is not set}
kit_liberty=$flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
kit_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for tool in yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "FOURSTATE FAIL: $tool not found"; exit 1; }
done
for file in "$kit_liberty" "$kit_model" model/fakeram7_128x64.sv tests/cases/fourstate_tb.sv "$rtl/ibc_pkg.sv"; do
  [ -f "$file" ] || { echo "FOURSTATE FAIL: $file not found"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
sources="$rtl/ibc_pkg.sv $(ls "$rtl"/*.sv | grep -v '/ibc_pkg.sv$' | tr '\n' ' ')"

# elaboration, with the kit's clock gate and the macro as black boxes
cat > "$out/elaborate.ys" <<EOF
read_liberty -lib $kit_liberty
read_verilog -lib -sv model/fakeram7_128x64.sv
read_slang $sources --top ibc_search
hierarchy -check -top ibc_search
proc
write_verilog -noattr $out/ibc_search.v
EOF
timeout 120 yosys -q -l "$out/elaborate.log" "$out/elaborate.ys" > /dev/null 2>&1 \
  || { tail -n 20 "$out/elaborate.log"; echo "FOURSTATE FAIL: elaboration"; exit 1; }

# the kit model reports unsupported timing checks, which a zero-delay run does not need
timeout 120 iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
  tests/cases/fourstate_tb.sv "$out/ibc_search.v" model/fakeram7_128x64.sv "$kit_model" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "FOURSTATE FAIL: compile"; exit 1; }
if grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" | grep -q .; then
  cat "$out/compile.log"
  echo "FOURSTATE FAIL: compiler messages"
  exit 1
fi

status=0
timeout 120 vvp -n "$out/fourstate.vvp" > "$out/simulate.log" 2>&1 || status=$?
grep -v '^VCD' "$out/simulate.log" | tail -n 25
if [ $status -ne 0 ]; then
  echo "FOURSTATE FAIL: simulator exit $status"
  exit 1
fi
if grep -q -i -E 'assert|error' "$out/simulate.log"; then
  echo "FOURSTATE FAIL: assertion or error in $out/simulate.log"
  exit 1
fi
[ "$(tail -n 2 "$out/simulate.log" | grep -c '^FOURSTATE PASS$')" -eq 1 ] || exit 1
