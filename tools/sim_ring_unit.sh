#!/usr/bin/env bash
# ============================================================================
# sim_ring_unit.sh   ring node unit testbench in Poppy and Verilator
# ============================================================================
#
# Runs from the repository root. Any failing run, missing tool or failed
# build makes the script exit 1.

set -u

out=build/periph/unit
files=tb/unit/cce_ring_tb.f
mkdir -p "$out"
status=0

run() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1 && tail -n 5 "$out/$name.log" | grep -q "^BENCH PASS"; then
        echo "PASS  $name"
    else
        echo "FAIL  $name  (see $out/$name.log)"
        status=1
    fi
}

# Poppy, four states
for seed in 1 2 3; do
    run "poppy_seed$seed" poppy sim --timescale 1ns/1ps --top cce_ring_tb -f "$files" \
        --seed "$seed" --cache "$out/cache" +test=all +ring_phase=$((seed * 11))
done

# Poppy, random and all-ones start states of the design
dut="--two-state-module cce_ring --two-state-module cce_regs --two-state-module cce_sync --two-state-module cce_reset_sync"
for seed in 4 5 6; do
    run "poppy_random$seed" poppy sim --timescale 1ns/1ps --top cce_ring_tb -f "$files" \
        --seed "$seed" --two-state=random:"$seed" $dut --cache "$out/cache" +test=all +ring_phase=$((seed * 7))
done
run "poppy_ones" poppy sim --timescale 1ns/1ps --top cce_ring_tb -f "$files" $dut \
    --seed 7 --two-state=1 --cache "$out/cache" +test=all

# Verilator
if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        --top-module cce_ring_tb -Mdir "$out/verilator" -f "$files" -j 4 > "$out/verilator_build.log" 2>&1; then
    run "verilator_seed8" "$out/verilator/Vcce_ring_tb" +test=all +seed=8 +ring_phase=29
else
    echo "FAIL  verilator build  (see $out/verilator_build.log)"
    status=1
fi

exit $status
