#!/usr/bin/env bash
# ============================================================================
# xprop_sim.sh   unknown control outputs after reset in Poppy
# ============================================================================
# Usage: tools/xprop_sim.sh OUT SOURCE... (design sources or -f LIST)

set -uo pipefail

out=$1
shift
threads=${CHECK_THREADS:-2}
limit=${SIM_TIMEOUT:-900}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
start=$(date +%s.%N)

fail() {
    echo "XPROP FAIL  $*"
    exit 1
}

command -v poppy > /dev/null || fail "poppy is not installed"
for source in "$@"; do
    [[ $source == -* || -s $source ]] || fail "no source at $source"
done
mkdir -p "$out"
rm -f "$out/sim.log"

# Flops switch 1 ns after the clock edge in the cell models (netlist runs)
timeout "$limit" poppy sim -DFUNCTIONAL -DUNIT_DELAY=#1 -nospecify --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" --seed 1 --top xprop_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$@" "$root/tests/xprop/xprop_tb.sv" \
    > "$out/sim.log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

grep -o "XPROP.*" "$out/sim.log"
printf 'xprop check  %s, four states, %.1f s\n' "$out" "$seconds"
[[ $status -eq 124 ]] && fail "poppy timed out after $limit s"
[[ $status -eq 0 ]] || fail "poppy exited with $status (see $out/sim.log)"
grep -q "XPROP PASS" "$out/sim.log" || fail "no PASS line (see $out/sim.log)"
