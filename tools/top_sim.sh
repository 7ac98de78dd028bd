#!/usr/bin/env bash
# ============================================================================
# top_sim.sh   top-level unit testbench in Poppy and Verilator
# ============================================================================
# Usage: tools/top_sim.sh BUILD RUN...
# Builds tb/unit/cce_top_tb.sv with the design's sources from design.json,
# the kit's cell models and the bench's quiet memory model, and runs each
# RUN (a plusarg string) in BUILD/run in both simulators. DESIGN_ROOT
# (default: the project root) is where the design's sources are read.
# Every run must end with BENCH PASS.

set -uo pipefail

build=$(mkdir -p "$1" && cd "$1" && pwd)
shift
root=$(cd "$(dirname "$0")/.." && pwd)
design=${DESIGN_ROOT:-$root}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build/run"

# Sources: the kit's models, the design, the bench
list=$build/files.f
{
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
    echo "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
    python3 -c 'import json, sys; [print(sys.argv[1] + "/" + f) for f in json.load(open(sys.argv[2]))["files"]]' \
        "$design" "$root/design.json"
    for name in tb/cce_tb_pkg.sv tb/cce_tb_cmp.sv tb/cce_tb_ring.sv tb/cce_tb_case.sv tb/unit/cce_top_tb.sv; do
        echo "$root/$name"
    done
} > "$list"
defines=(-DFUNCTIONAL -DUNIT_DELAY=)

status=0
verdict() {
    local name=$1 log=$2 code=$3 seconds=$4
    if [[ $code -eq 0 ]] && grep -q "^BENCH PASS" "$log" && ! grep -q "%Error\|ERROR" "$log"; then
        printf 'PASS  %-58s %6.1f s\n' "$name" "$seconds"
    else
        printf 'FAIL  %-58s %6.1f s  (see %s)\n' "$name" "$seconds" "$log"
        grep -m 6 "%Error\|ERROR\|Error\|FAIL" "$log" | sed 's/^/      /'
        status=1
    fi
}

# Verilator, one build
if ! verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module cce_top_tb -Mdir "$build/verilator" -o cce_top_tb "${defines[@]}" -f "$list" \
        > "$build/verilator_build.log" 2>&1; then
    tail -30 "$build/verilator_build.log"
    echo "FAIL  verilator build (see $build/verilator_build.log)"
    exit 1
fi

for plusargs in "$@"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    for simulator in verilator poppy; do
        log=$build/$simulator.$name.log
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        if [[ $simulator == verilator ]]; then
            (cd "$build/run" && "$build/verilator/cce_top_tb" +verilator+error+limit+100 $plusargs) > "$log" 2>&1
        else
            (cd "$build/run" && poppy sim --threads 2 --build-threads 4 --cache "$build/poppy_cache" \
                "${defines[@]}" -f "$list" --timescale 1ns/1ps --top cce_top_tb --seed 1 $plusargs) > "$log" 2>&1
        fi
        code=$?
        verdict "$simulator $name" "$log" $code "$(echo "$(date +%s.%N) - $start" | bc)"
    done
done
exit $status
