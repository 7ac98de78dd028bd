#!/usr/bin/env bash
# ============================================================================
# seq_peak.sh   sequencer bench on the output peak's sources
# ============================================================================
# Usage: tb/unit/seq_peak.sh [23|27]
# With a mutant number the bench runs on a copy of the RTL that carries that
# mutant of the sign-off run, built without assertions, and must fail.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mutant=${1:-}
build=$root/build/seqmut/${mutant:-rtl}
rm -rf "$build"
mkdir -p "$build"
cd "$root"

# Design sources from design.json, RTL copied for a mutant
mapfile -t files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
assert=(--assert)
if [ -n "$mutant" ]; then
    assert=(--no-assert)
    for name in "${files[@]}"; do
        mkdir -p "$build/$(dirname "$name")"
        cp "$name" "$build/$name"
    done
    python3 - "$build/rtl/cce_seq.sv" "$mutant" <<'PY'
import sys
path, number = sys.argv[1], sys.argv[2]
# Mutants 23 and 27 of the sign-off run on the release 1.1 RTL
changes = {
    '23': ('assign os_part_take = (phase == PH_OUTPUT)\n'
           '                       && ((res_valid[0] && res_tag[0][14]) || (res_valid[1] && res_tag[1][14]));',
           'assign os_part_take = (phase == PH_OUTPUT)\n'
           "                       && ((1'b0) || (res_valid[1] && res_tag[1][14]));"),
    '27': ('if (res_valid[l] && res_tag[l][14] && part > os_part)',
           "if ((1'b1) && part > os_part)"),
}
if number not in changes:
    sys.exit('unknown mutant %s' % number)
old, new = changes[number]
text = open(path).read()
if text.count(old) != 1:
    sys.exit('mutant %s: its line is not in %s once' % (number, path))
open(path, 'w').write(text.replace(old, new))
print('mutant %s: %s' % (number, new.split('\n')[-1].strip()))
PY
    files=("${files[@]/#/$build/}")
fi

# Kit models, the memory model quietened
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    > "$build/sram_quiet.v"

verilator --binary --timing --timescale 1ns/1ps "${assert[@]}" -j 2 \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= -GLANES=2 \
    --top-module cce_seq_tb -Mdir "$build/obj" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$build/sram_quiet.v" \
    "${files[@]}" tb/unit/cce_seq_tb.sv > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; exit 1; }

# Cases from the model, then one run each
python3 tb/unit/cce_seq_peak_cases.py "$build/cases"
status=0
for entry in lone_lane0:lane0 held_part:held; do
    name=${entry%%:*}
    python3 tb/unit/cce_seq_images.py "$build/cases/$name" "$build/images/$name"
    echo "== cce_seq_tb $name"
    "$build/obj/Vcce_seq_tb" "+case=$build/cases/$name" "+images=$build/images/$name" \
        "+peak_source=${entry#*:}" > "$build/$name.log" 2>&1 || true
    grep -E "ERROR|out_shift|peak sources|PASS|FAIL|Assertion" "$build/$name.log" | head -12
    grep -q "^PASS cce_seq_tb" "$build/$name.log" || status=1
done
exit $status
