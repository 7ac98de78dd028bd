#!/usr/bin/env bash
# ============================================================================
# core_sim.sh   build and run the bank and sequencer unit testbenches
# ============================================================================
# Usage: tb/unit/core_sim.sh bank | xbar | seq [CASE ...] [-- PLUSARGS]
# CASE names a folder of tests/cases (default: every case in index.txt), or
# any case folder by a path with a slash in it;
# LANES from the environment sets the lane count of the sequencer bench.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/core
mkdir -p "$build"

# The kit's memory model prints every access; a run-time copy is quietened.
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$build/sram_quiet.v"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
common=(--binary --timing --timescale 1ns/1ps --assert -j 2
        -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=)

bench=$1
shift

case $bench in
bank)
    verilator "${common[@]}" --top-module cce_bank_tb -Mdir "$build/bank" \
        "$root/rtl/sky130/cce_sram_512x32.sv" "$build/sram_quiet.v" \
        "$root/rtl/cce_bank.sv" "$root/tb/unit/cce_clkgate_model.sv" "$root/tb/unit/cce_bank_tb.sv" > "$build/bank.log" 2>&1 \
        || { cat "$build/bank.log"; exit 1; }
    "$build/bank/Vcce_bank_tb"
    ;;
xbar)
    verilator "${common[@]}" --top-module cce_xbar_tb -Mdir "$build/xbar" \
        "$root/rtl/cce_pkg.sv" "$root/rtl/cce_xbar.sv" "$root/tb/unit/cce_clkgate_model.sv" \
        "$root/tb/unit/cce_xbar_tb.sv" \
        > "$build/xbar.log" 2>&1 || { cat "$build/xbar.log"; exit 1; }
    "$build/xbar/Vcce_xbar_tb"
    ;;
seq)
    cases=()
    plusargs=()
    while [ $# -gt 0 ]; do
        if [ "$1" = "--" ]; then
            shift
            plusargs=("$@")
            break
        fi
        cases+=("$1")
        shift
    done
    if [ ${#cases[@]} -eq 0 ]; then
        mapfile -t cases < <(awk 'NF && $1 !~ /^(Generated|\/\/)/ {print $1}' "$root/tests/cases/index.txt")
    fi
    verilator "${common[@]}" -GLANES="${LANES:-2}" --top-module cce_seq_tb -Mdir "$build/seq" \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
        "$root/rtl/sky130/cce_sram_512x32.sv" "$root/rtl/sky130/cce_clkgate.sv" "$build/sram_quiet.v" \
        "$root/rtl/cce_pkg.sv" "$root/rtl/cce_sync.sv" "$root/rtl/cce_reset_sync.sv" \
        "$root/rtl/cce_ring.sv" "$root/rtl/cce_revision_bit.sv" "$root/rtl/cce_regs.sv" \
        "$root/rtl/cce_cmul.sv" "$root/rtl/cce_lane.sv" "$root/rtl/cce_pivot.sv" \
        "$root/rtl/cce_ingest.sv" "$root/rtl/cce_out.sv" "$root/rtl/cce_bank.sv" \
        "$root/rtl/cce_xbar.sv" "$root/rtl/cce_seq.sv" "$root/rtl/cce.sv" \
        "$root/tb/unit/cce_seq_tb.sv" \
        > "$build/seq.log" 2>&1 || { cat "$build/seq.log"; exit 1; }
    status=0
    for name in "${cases[@]}"; do
        folder=$root/tests/cases/$name
        if [[ $name == */* ]]; then
            folder=$(cd "$name" && pwd)
            name=$(basename "$folder")
        fi
        python3 "$root/tb/unit/cce_seq_images.py" "$folder" "$build/cases/$name"
        (cd "$root" && "$build/seq/Vcce_seq_tb" "+case=$folder" \
            "+images=$build/cases/$name" "${plusargs[@]}") || status=1
    done
    exit $status
    ;;
*)
    echo "unknown bench $bench" >&2
    exit 2
    ;;
esac
