#!/usr/bin/env bash
# Four-state check of apc's control outputs after reset, on a synthesized netlist, with Icarus
# Usage: scripts/xcheck.sh [netlist] [work folder], from anywhere in the repository
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/apc/synth.v}
work=${2:-build/xcheck/apc}
timeout_seconds=${XCHECK_TIMEOUT:-900}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

# Inputs
command -v iverilog > /dev/null || fail "iverilog not on PATH"
command -v vvp > /dev/null || fail "vvp not on PATH"
[ -s "$netlist" ] || fail "no netlist at $netlist (make synth)"
for file in tb/apc_xcheck_tb.sv tb/apc_tb_cells.sv; do
  [ -f "$file" ] || fail "missing $file"
done
models=(tb/models/*.sv)
[ -f "${models[0]}" ] || fail "no macro models in tb/models"
kit_files=(
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
for file in "${kit_files[@]}"; do
  [ -f "$file" ] || fail "missing kit model $file"
done
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# Cell models
# The kit ships RVT models only, so the L and SL cells are renamed copies.
# ICGx1_ASAP7_75t_L comes from tb/apc_tb_cells.sv instead. Every flop output
# gets a 20 ps delay, because with zero delay a flop on a gated clock could
# sample data that an ungated flop launched on the same edge.
for flavour in L SL; do
  for file in "${kit_files[@]}"; do
    sed -e '/^module ICGx1_ASAP7_75t_R /,/^endmodule/d' \
        -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #(0.02) (QN, int_fwire_IQN);/' \
        -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$file"
  done > "$work/asap7_cells_$flavour.v"
done
grep -q 'buf #(0.02) (QN' "$work/asap7_cells_L.v" || fail "flop delay not applied to the cell models"

# Build
iverilog -g2012 -s apc_xcheck_tb -o "$work/xcheck.vvp" \
  tb/apc_xcheck_tb.sv "$netlist" "${models[@]}" tb/apc_tb_cells.sv \
  "$work/asap7_cells_L.v" "$work/asap7_cells_SL.v" > "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$work/xcheck.vvp" ]; then
  grep -v 'ifnone with an edge-sensitive path' "$work/build.log" | head -n 20
  fail "Icarus build failed, see $work/build.log"
fi

# Run
start=$(date +%s)
timeout "$timeout_seconds" vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep '^xcheck:' "$work/run.log"
echo "xcheck: netlist $netlist, simulated in $seconds s"
[ $status -ne 124 ] || fail "time-out after $timeout_seconds s"
[ $status -eq 0 ] || fail "vvp exited with status $status, see $work/run.log"

verdict=$(grep '^XCHECK ' "$work/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict in $work/run.log"
echo "$verdict"
[ "$verdict" = "XCHECK PASS" ]
