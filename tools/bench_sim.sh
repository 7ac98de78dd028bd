#!/usr/bin/env bash
# ============================================================================
# bench_sim.sh   build and run the top-level testbench
# ============================================================================
# Usage: tools/bench_sim.sh [verilator|poppy] [RUN-FILTER]
# Runs every plusargs entry of tb/bench.json from the project root,
# with +period_ns=12.5 added last, and fails unless each run ends with
# BENCH PASS. RUN-FILTER keeps the runs whose plusargs contain it.

set -euo pipefail

simulator=${1:-verilator}
filter=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/bench/$simulator
mkdir -p "$build"
cd "$root"

# Sources: the design, the bench, the quiet SRAM model
# and the clock-gate cell with its primitives
sram=$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
list=$build/files.f
# The bench entry comes from tb/bench.json, the design's files from design.json
python3 - "$list" <<'PY'
import json, sys
design = json.load(open("design.json"))
bench = json.load(open("tb/bench.json"))
with open(sys.argv[1], "w") as out:
    for name in design["files"] + bench["files"]:
        out.write(name + "\n")
PY
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("tb/bench.json"))["plusargs"]]')

defines=(-DFUNCTIONAL -DUNIT_DELAY=)
kit=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram")

case $simulator in
verilator)
    verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --assert --top-module cce_tb -Mdir "$build/obj" -o cce_tb \
        "${defines[@]}" "${kit[@]}" -f "$list" > "$build/build.log" 2>&1 \
        || { tail -40 "$build/build.log"; exit 1; }
    ;;
poppy)
    ;;
*)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac

failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
    [[ -n $filter && $plusargs != *$filter* ]] && continue
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log=$build/$name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    if [[ $simulator == verilator ]]; then
        "$build/obj/cce_tb" +verilator+error+limit+100 $plusargs +period_ns=12.5 > "$log" 2>&1 || true
    else
        poppy sim --threads 2 "${defines[@]}" "${kit[@]}" -f "$list" --timescale 1ns/1ps --top cce_tb \
            --seed 1 $plusargs +period_ns=12.5 > "$log" 2>&1 || true
    fi
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^\s*$' "$log" | grep -v '^- \|^poppy: ' | tail -1)
    if [[ $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|%Error\|Error:" "$log"; then
        verdict=pass
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    figures=$(grep '^FIGURE' "$log" | tr '\n' ' ' || true)
    printf '%-40s %-5s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$figures"
done
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $((failed > 0))
