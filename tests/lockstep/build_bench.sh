#!/usr/bin/env bash
# Bench of tb/ with the lockstep trace bound into apc, on the RTL that ROOT/design.json lists
# Usage: tests/lockstep/build_bench.sh ROOT OUT, from the repository root
set -euo pipefail
root=$1
out=$2
jobs=${LOCKSTEP_JOBS:-2}

[ -f "$root/design.json" ] || { echo "lockstep: no design.json in $root"; exit 1; }
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json" "$root")
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
shopt -s nullglob
models=(tb/models/*.v tb/models/*.sv)
[ ${#models[@]} -gt 0 ] || { echo "lockstep: no macro models in tb/models"; exit 1; }

# The bench's test sequence verilates into one coroutine of some 160,000 lines, which takes about
# 14 minutes to compile at -Os. We compile at -O0 (about 75 s on 2 threads), and the runs take seconds.
rm -rf "$out"
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module apc_tb -Itb --Mdir "$out/obj" -o bench -j "$jobs" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  $rtl "${models[@]}" tb/apc_tb_cells.sv $bench tests/lockstep/apc_trace.sv > "$out/build.log" 2>&1 || {
  grep -m 5 '%Error' "$out/build.log" || tail -5 "$out/build.log"
  echo "lockstep: the bench on $root did not build ($out/build.log)"
  exit 1
}
[ -x "$out/obj/bench" ] || { echo "lockstep: Verilator left no bench in $out/obj"; exit 1; }
