#!/usr/bin/env bash
# Switching activity of a netlist under the workload test, as SAIF, with Verilator
# Usage: scripts/power_activity.sh [netlist] [work folder] [run|measured], from anywhere in the repository
# POWER_TB names another testbench folder (default tb), POWER_SIM_TIMEOUT the time limit in seconds
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/apc/synth.v}
work=${2:-build/power/activity}
window=${3:-run}
timeout_seconds=${POWER_SIM_TIMEOUT:-3600}
bench_dir=${POWER_TB:-tb}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

fail() {
  echo "power_activity: $*"
  exit 1
}

# Inputs
command -v verilator > /dev/null || fail "verilator not on PATH"
[ -s "$netlist" ] || fail "no netlist at $netlist (make synth)"
[ "$window" = measured ] || [ "$window" = run ] || fail "window must be measured or run, not $window"
bench=("$bench_dir/apc_model_pkg.sv" "$bench_dir/apc_tb.sv" "$bench_dir/apc_tb_cells.sv" scripts/power_tb.sv)
for file in "${bench[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
models=("$bench_dir"/models/*.sv)
[ -f "${models[0]}" ] || fail "no macro models in $bench_dir/models"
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
mkdir -p "$work" || fail "cannot create $work"

# Cell models
# As in the four-state check, the L and SL cells are renamed copies of the kit's RVT models, the
# clock gate comes from the testbench's cell file, and every flop output has 20 ps of delay so that
# flops on gated clocks sample what they would in silicon. A copy is only replaced when it changes,
# so that an unchanged model is not rebuilt.
update() {
  cmp -s "$1" "$2" && rm -f "$1" || mv "$1" "$2"
}
for flavour in L SL; do
  for file in "${kit_files[@]}"; do
    sed -e '/^module ICGx1_ASAP7_75t_R /,/^endmodule/d' \
        -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #(0.02) (QN, int_fwire_IQN);/' \
        -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$file"
  done > "$work/asap7_cells_$flavour.v.new"
  update "$work/asap7_cells_$flavour.v.new" "$work/asap7_cells_$flavour.v"
done
grep -q 'buf #(0.02) (QN' "$work/asap7_cells_L.v" || fail "flop delay not applied to the cell models"

# Build
# The netlist verilates into some 500 MB of C++, which the default -Os compiles far too slowly, so
# the model is compiled at -O0. The netlist's nets are named _N_, which Verilator leaves out of the
# trace unless told otherwise.
binary=$work/obj/power_bench
if [ ! -x "$binary" ] || [ -n "$(find "$netlist" "${bench[@]}" "${models[@]}" "$work"/*.v -newer "$binary")" ]; then
  rm -rf "$work/obj"
  verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module apc_power_tb -I"$bench_dir" --Mdir "$work/obj" -o power_bench -j 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    "${models[@]}" "$work/asap7_cells_L.v" "$work/asap7_cells_SL.v" "$netlist" "${bench[@]}" \
    > "$work/build.log" 2>&1 || { grep -m 5 '%Error' "$work/build.log"; fail "Verilator build failed, see $work/build.log"; }
fi

# Run
saif=$work/workload_$window.saif
start=$(date +%s)
timeout "$timeout_seconds" "$binary" +test=workload +period_ns="$period" +window="$window" +saif="$saif.raw" \
  > "$work/run_$window.log" 2>&1
status=$?
echo "power_activity: $netlist, window $window, simulated in $(( $(date +%s) - start )) s"
[ $status -ne 124 ] || fail "time-out after $timeout_seconds s"
[ $status -eq 0 ] || fail "simulation exited with status $status, see $work/run_$window.log"
grep -q '^\(FIGURE\|power_window\|BENCH\)' "$work/run_$window.log" || fail "no window or verdict in $work/run_$window.log"
if [ "$window" = run ]; then
  grep -q '^BENCH PASS' "$work/run_$window.log" || fail "the workload did not pass, see $work/run_$window.log"
fi
grep '^FIGURE\|^power_window\|^BENCH' "$work/run_$window.log"
[ -s "$saif.raw" ] || fail "no SAIF written"

# Verilator counts the time before $dumpvars into DURATION and T0, so a dump that starts late
# is cut back to its window here.
python3 - "$saif.raw" "$saif" "$work/run_$window.log" <<'PYTHON' || fail "could not trim $saif.raw"
import re, sys
raw, out, log = sys.argv[1:]
window = re.search(r"^power_window: (\d+) ps to (\d+) ps", open(log).read(), re.M)
text = open(raw).read()
if window:
    start, end = int(window[1]), int(window[2])
    assert re.search(r"\(TIMESCALE 1ps\)", text), "SAIF timescale is not 1ps"
    text = re.sub(r"\(DURATION \d+\)", f"(DURATION {end - start})", text, count=1)
    text = re.sub(r"\(T0 (\d+)\)", lambda m: f"(T0 {int(m[1]) - start})", text)
# OpenSTA reads one top scope and no "$" in a scope name, so the packages' scopes are left out
# and the UDP scopes inside the cell models are renamed.
text = re.sub(r"\(INSTANCE \$", "(INSTANCE _", text)
lines, keep = [], True
for line in text.splitlines(keepends=True):
    top = re.match(r"^ \(INSTANCE (\S+)", line)
    if top:
        keep = top[1] == "apc_power_tb"
    if keep:
        lines.append(line)
    if line == " )\n":
        keep = True
open(out, "w").write("".join(lines))
PYTHON
rm -f "$saif.raw"

# Pins
# Verilator inlines the cell and SRAM models into the netlist, so their pins leave no scope of their
# own in the SAIF. Keeping them as modules (no_inline) made a model header that gcc had not compiled
# after 20 minutes, so every pin takes the activity of its net instead. The netlist has no wire
# delay, so a pin sees exactly what its net does.
python3 scripts/saif_pins.py "$saif" "$netlist" apc_power_tb/bench/dut "$saif.pins" || fail "could not map nets to pins"
mv "$saif.pins" "$saif"
echo "power_activity: wrote $saif"
