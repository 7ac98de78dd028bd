#!/usr/bin/env bash
# ============================================================================
# scan_sim.sh   scan shift through every chain in Poppy
# ============================================================================
# Usage: tools/scan_sim.sh NETLIST OUT

set -uo pipefail

netlist=$1
out=$2
threads=${CHECK_THREADS:-2}
limit=${SIM_TIMEOUT:-900}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
liberty=${LIB_TT:-$cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib}
start=$(date +%s.%N)

fail() {
    echo "SCAN FAIL  $*"
    exit 1
}

[[ -s $netlist ]] || fail "no netlist at $netlist"
command -v poppy > /dev/null || fail "poppy is not installed"
mkdir -p "$out"
[[ $netlist -ef $out/netlist.v ]] || cp "$netlist" "$out/netlist.v"
rm -f "$out/responses.txt" "$out/sim.log"

# Chains and patterns
python3 "$root/scripts/scan_chains.py" trace --netlist "$out/netlist.v" --liberty "$liberty" --out "$out" || exit 1
cycles=$(python3 "$root/scripts/scan_chains.py" patterns --chains "$out/chains.json" --out "$out/patterns.txt") \
    || fail "no patterns"

# Shift
# The cell models' flops and latches switch 1 ns after the clock edge, so
# the zero-delay buffers of the clock tree cannot race the scan data.
(
    cd "$out" && timeout "$limit" poppy sim -DFUNCTIONAL -DUNIT_DELAY=#1 -nospecify --timescale 1ns/1ps \
        --threads "$threads" --build-threads "$threads" --seed 1 --top scan_shift_tb \
        "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" "$root/tests/scan/sram_blackbox.sv" \
        netlist.v "$root/tests/scan/scan_shift_tb.sv" \
        +patterns=patterns.txt +cycles="$cycles" +responses=responses.txt > sim.log 2>&1
)
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
[[ $status -eq 124 ]] && fail "poppy timed out after $limit s"
[[ $status -eq 0 ]] || fail "poppy exited with $status (see $out/sim.log)"
grep -q "scan_shift_tb: $cycles cycles shifted" "$out/sim.log" || fail "poppy did not finish the shift (see $out/sim.log)"

# Compare
python3 "$root/scripts/scan_chains.py" check --chains "$out/chains.json" --patterns "$out/patterns.txt" \
    --responses "$out/responses.txt"
status=$?
printf 'scan check  %s, %s cycles, four states, %.1f s\n' "$netlist" "$cycles" "$seconds"
exit $status
