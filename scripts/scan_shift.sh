#!/usr/bin/env bash
# usage: scripts/scan_shift.sh DESIGN OUT_DIR CHAINS [TOP [BLOCK_NETLIST BLOCK_CHAINS]]
# DESIGN is a stitched database (.odb) or a netlist written from one (.v). BLOCK_NETLIST is the
# netlist of a hardened block that DESIGN instantiates, whose chains the top's chains pass.
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift.sh DESIGN OUT_DIR CHAINS [TOP [BLOCK_NETLIST BLOCK_CHAINS]]"
design=${1:?$usage}
out=${2:?$usage}
chains=${3:?$usage}
top=${4:-ibc_lane}
block=${5:-}
block_chains=${6:-}
[ -z "$block" ] || [ -n "$block_chains" ] || { echo "$usage"; exit 1; }
run_time=${SCAN_SHIFT_TIMEOUT:-120}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
python=${PYTHON_EXE:-python3}
models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v model/fakeram7_128x64.sv"

for tool in openroad iverilog vvp timeout "$python"; do
  command -v "$tool" > /dev/null || { echo "SCAN SHIFT FAIL: $tool not found"; exit 1; }
done
for file in $design $block $models tests/cases/scan_shift_tb.sv; do
  [ -f "$file" ] || { echo "SCAN SHIFT FAIL: $file not found"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"

# netlist
if [[ $design == *.odb ]]; then
  cat > "$out/write_netlist.tcl" <<EOF
read_db $design
write_verilog $out/netlist.v
EOF
  timeout 120 openroad -exit -no_init -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || { tail -n 20 "$out/write_netlist.log"; echo "SCAN SHIFT FAIL: write_verilog"; exit 1; }
  netlist=$out/netlist.v
else
  netlist=$design
fi

# chains of the block, which the top's chains pass
block_option=
block_structure=0
if [ -n "$block" ]; then
  block_module=$(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$block" | head -n 1)
  [ -n "$block_module" ] || { echo "SCAN SHIFT FAIL: no module in $block"; exit 1; }
  mkdir -p "$out/block"
  timeout 300 "$python" scripts/scan_shift.py "$block" "$block_chains" "$out/block/simulation.v" \
    "$out/block/chains.args" $models > "$out/block/chains.log" 2>&1 || block_structure=$?
  sed "s/^/$block_module: /" "$out/block/chains.log"
  [ $block_structure -ne 2 ] || { echo "SCAN SHIFT FAIL: the chains of $block_module cannot be traced"; exit 1; }
  block_option="--block $block_module=$out/block/chains.args"
  models="$models $out/block/simulation.v"
fi

# chains from the netlist
structure=0
timeout 300 "$python" scripts/scan_shift.py $block_option "$netlist" "$chains" "$out/simulation.v" "$out/chains.args" \
  $models > "$out/chains.log" 2>&1 || structure=$?
cat "$out/chains.log"
[ $structure -ne 2 ] || { echo "SCAN SHIFT FAIL: the chains cannot be traced"; exit 1; }
[ -f "$out/chains.args" ] || { echo "SCAN SHIFT FAIL: no chain table"; exit 1; }

# shift simulation, with axi_clk on the shift clock where the design has it
defines="-DSCAN_TOP=$top -DSCAN_CHAINS=$chains"
if grep -q -E '^\s*input\s+axi_clk;' "$netlist"; then
  defines="$defines -DSCAN_AXI_CLK"
fi
timeout 300 iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb $defines \
  tests/cases/scan_shift_tb.sv "$out/simulation.v" $models > "$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log"; echo "SCAN SHIFT FAIL: compile"; exit 1; }
if grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" | grep -q .; then
  head -n 20 "$out/compile.log"
  echo "SCAN SHIFT FAIL: compiler messages"
  exit 1
fi
status=0
timeout "$run_time" vvp -n "$out/scan_shift.vvp" $(cat "$out/chains.args") > "$out/simulate.log" 2>&1 || status=$?
grep -E '^(chain|SCAN|ERROR)' "$out/simulate.log" || tail -n 20 "$out/simulate.log"
[ $status -eq 0 ] || { echo "SCAN SHIFT FAIL: simulator exit $status"; exit 1; }
if grep -q -E '^(ERROR|FATAL)' "$out/simulate.log"; then
  echo "SCAN SHIFT FAIL: simulator errors"
  exit 1
fi
grep -q '^SCAN SHIFT PASS$' "$out/simulate.log" || exit 1
[ $structure -eq 0 ] || { echo "SCAN SHIFT FAIL: netlist structure, see $out/chains.log"; exit 1; }
[ $block_structure -eq 0 ] || { echo "SCAN SHIFT FAIL: block netlist structure, see $out/block/chains.log"; exit 1; }
echo "scan shift: $top, $chains chains, passed"
