#!/usr/bin/env bash
# ============================================================================
# run.sh   unit benches of the release 1.3 stall counter
# ============================================================================
# Usage: eco/r1v3/unit/run.sh [SEED], from the root of a patched copy.
# RTL=DIR takes the design files from DIR in place of rtl/ (a mutant),
# OUT=DIR sets the build folder (default build/r13tb-unit).

set -uo pipefail

seed=${1:-1}
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/eco/r1v3/unit
rtl=${RTL:-$root/rtl}
out=${OUT:-$root/build/r13tb-unit}
mkdir -p "$out"
status=0

run() {
    local bench=$1
    shift
    local build=$out/$bench
    rm -rf "$build"
    mkdir -p "$build"
    if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --assert --top-module "$bench" -Mdir "$build" "$@" "$here/$bench.sv" \
            > "$build/build.log" 2>&1; then
        echo "FAIL  $bench: build failed (see $build/build.log)"
        grep -m 5 '%Error' "$build/build.log"
        status=1
        return
    fi
    if "$build/V$bench" "+seed=$seed" > "$build/run.log" 2>&1 &&
            grep -q "^$bench: PASS" "$build/run.log"; then
        grep "^$bench: " "$build/run.log"
        echo "PASS  $bench seed $seed"
    else
        grep -v '^\s*$' "$build/run.log" | tail -n 12
        echo "FAIL  $bench seed $seed (see $build/run.log)"
        status=1
    fi
}

run cce_out_stalls_tb "$rtl/cce_out.sv"
run cce_regs_stalls_tb "$rtl/cce_pkg.sv" "$rtl/cce_sync.sv" "$rtl/cce_revision_bit.sv" "$rtl/cce_regs.sv" \
    "$root/tb/unit/cce_clkgate_model.sv"

exit $status
