#!/usr/bin/env bash
# ============================================================================
# unit_sim.sh   run one unit testbench in Poppy and Verilator
# ============================================================================
# Usage: tools/unit_sim.sh BENCH [SEED]
# BENCH names tb/unit/BENCH.sv and its file list tb/unit/BENCH.f.

set -euo pipefail

bench=$1
seed=${2:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
list=$root/tb/unit/$bench.f
build=$root/build/datapath/unit/$bench

mkdir -p "$build"

echo "== $bench seed $seed: poppy"
poppy sim -F "$list" --timescale 1ns/1ps --top "$bench" --seed "$seed" "+seed=$seed"

echo "== $bench seed $seed: verilator"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --assert --top-module "$bench" -Mdir "$build/verilator" -F "$list" > "$build/verilator.log" 2>&1 \
    || { cat "$build/verilator.log"; exit 1; }
"$build/verilator/V$bench" "+seed=$seed"
