#!/usr/bin/env bash
# ============================================================================
# draw2_mutant.sh   unit checks on survivors of the seed 2 draw
# ============================================================================
# Usage: tb/unit/draw2_mutant.sh NUMBER [rtl]
# NUMBER is a survivor of 'signoff run ... --only mutants --seed 2' that a
# unit check answers. The check runs in Verilator on a copy of the RTL that
# carries the mutant, built without the design's assertions, and the script
# exits 1 when the check fails, as it must. With rtl the copy is left
# unchanged, built with assertions, and the check must pass. MUTANT_OUT sets
# the work folder (default build/draw2mut).

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tb/unit
number=${1:?usage: draw2_mutant.sh NUMBER [rtl]}
variant=${2:-mutant}
out=${MUTANT_OUT:-$root/build/draw2mut}/$number-$variant
rm -rf "$out"
mkdir -p "$out/rtl"
cd "$root"

# RTL copy with the mutant written in
mapfile -t files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
for name in "${files[@]}"; do
    mkdir -p "$out/$(dirname "$name")"
    cp "$name" "$out/$name"
done
python3 - "$out/rtl" "$number" "$variant" <<'PY' || exit 2
import sys
folder, number, variant = sys.argv[1:]
changes = {
    # u_out.free[3] stuck at 0
    '11': ('cce_out.sv',
           "assign free  = 6'(DEPTH + 1) - 6'(count) - 6'(cmp_valid);",
           "assign free  = (6'(DEPTH + 1) - 6'(count) - 6'(cmp_valid)) & 6'b110111;"),
    # u_ring.u_reset_sync: rst_n_in stuck at 0 in the test-mode bypass
    '13': ('cce_reset_sync.sv',
           'assign rst_n_out = test_mode ? rst_n_in : stage[1];',
           "assign rst_n_out = test_mode ? 1'b0 : stage[1];"),
    # bank cap0 gate enable stuck at 1
    '14': ('cce_bank.sv',
           '.enable      (rd0_taken),',
           ".enable      (1'b1),"),
    # u_seq.phase_done stuck at 0 in the clear after an accumulation phase
    '18': ('cce_seq.sv',
           'clear_late <= stop_request || (accumulating && phase_done);',
           "clear_late <= stop_request || (accumulating && 1'b0);"),
    # u_seq.sat_keep: '!os_measure' stuck at 0
    '20': ('cce_seq.sv',
           '|| (phase == PH_OUTPUT && !os_measure && os_state != OS_SELECT);',
           "|| (phase == PH_OUTPUT && 1'b0 && os_state != OS_SELECT);"),
    # u_pivot.state_q[1] stuck at 0 in the idle test of root_start
    '28': ('cce_pivot.sv',
           'assign root_start     = state_q == S_IDLE && start && op_rsqrt;',
           "assign root_start     = (4'(state_q) & 4'b1101) == 4'(S_IDLE) && start && op_rsqrt;"),
    # u_seq.wh_scale_z: the drain test of WH_Z_RUN stuck at 0
    '101': ('cce_seq.sv',
            """                    if (!ce_run && !ce_start && quiet) begin
                        if (wh_sat && wh_scale_z != 5'd19) begin
                            wh_scale_z <= wh_scale_z + 5'd1;""",
            """                    if (!ce_run && !ce_start && quiet) begin
                        if (wh_sat && wh_scale_z != 5'd19) begin
                            wh_scale_z <= wh_scale_z + 5'd0;"""),
    # u_seq.jr_halt_due: 'jr_index == 4'd15' stuck at 1
    '102': ('cce_seq.sv',
            "assign jr_halt_due    = (jr_index == 4'd15) && cfg.round_halt;",
            "assign jr_halt_due    = (1'b1) && cfg.round_halt;"),
}
if number not in changes:
    sys.exit('no unit check for mutant %s; known: %s' % (number, ' '.join(changes)))
file, old, new = changes[number]
path = '%s/%s' % (folder, file)
text = open(path).read()
if text.count(old) != 1:
    sys.exit('mutant %s: its text is not in %s once' % (number, file))
if variant == 'rtl':
    print('mutant %s: not written, RTL as it is' % number)
    sys.exit(0)
open(path, 'w').write(text.replace(old, new))
print('mutant %s: %s' % (number, new.strip().split('\n')[-1].strip()))
PY

assert=(--no-assert)
[ "$variant" = rtl ] && assert=(--assert)
common=(--binary --timing --timescale 1ns/1ps "${assert[@]}" -j 2 -Wno-fatal -Wno-lint -Wno-style
        -DFUNCTIONAL -DUNIT_DELAY=)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    > "$out/sram_quiet.v"
rtl=$out/rtl

build() {
    local top=$1
    shift
    verilator "${common[@]}" --top-module "$top" -Mdir "$out/obj" "$@" > "$out/build.log" 2>&1 \
        || { tail -20 "$out/build.log"; echo "FAIL  $top: build failed"; exit 2; }
}

# Last lines of a run, and its verdict from the line that a passing run prints
verdict() {
    local log=$1
    local pass=$2
    grep -v -e '^\s*$' -e '^- ' "$log" | grep -E 'ERROR|Error|MISMATCH|FAIL|PASS|mismatches|period' | head -8
    if grep -q -- "$pass" "$log" && ! grep -q -e '%Error' -e '%Fatal' "$log"; then
        echo "PASS  mutant $number ($variant)"
        exit 0
    fi
    echo "FAIL  mutant $number ($variant), see $log"
    exit 1
}

seq_case() {
    local case_dir=$1
    shift
    python3 "$here/cce_seq_images.py" "$case_dir" "$out/images/$(basename "$case_dir")"
    "$out/obj/Vcce_seq_tb" "+case=$case_dir" "+images=$out/images/$(basename "$case_dir")" "$@"
}

case $number in
11)
    build cce_out_tb "$rtl/cce_out.sv" "$here/cce_out_tb.sv"
    "$out/obj/Vcce_out_tb" +seed=1 > "$out/run.log" 2>&1
    verdict "$out/run.log" '^cce_out_tb: PASS'
    ;;
13)
    build cce_ring_tb -Wno-ZERODLY "$rtl/cce_pkg.sv" "$rtl/cce_sync.sv" "$rtl/cce_reset_sync.sv" \
        "$rtl/cce_ring.sv" "$rtl/cce_revision_bit.sv" "$rtl/cce_regs.sv" \
        "$here/cce_clkgate_model.sv" "$here/cce_ring_tb.sv"
    "$out/obj/Vcce_ring_tb" +test=test_mode +seed=8 +ring_phase=29 > "$out/run.log" 2>&1
    verdict "$out/run.log" '^BENCH PASS'
    ;;
14)
    build cce_bank_tb "$rtl/sky130/cce_sram_512x32.sv" "$out/sram_quiet.v" "$rtl/cce_bank.sv" \
        "$here/cce_clkgate_model.sv" "$here/cce_bank_tb.sv"
    "$out/obj/Vcce_bank_tb" > "$out/run.log" 2>&1
    verdict "$out/run.log" '^PASS cce_bank_tb'
    ;;
28)
    python3 "$here/cce_pivot_vectors.py" "$out/pivot_vectors.hex"
    build cce_pivot_tb "$rtl/cce_pivot.sv" "$here/cce_clkgate_model.sv" "$here/cce_pivot_tb.sv"
    "$out/obj/Vcce_pivot_tb" +seed=1 "+vectors=$out/pivot_vectors.hex" > "$out/run.log" 2>&1
    verdict "$out/run.log" '^PASS'
    ;;
18 | 20 | 101 | 102)
    build cce_seq_tb -GLANES=2 "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram_quiet.v" \
        "${files[@]/#/$out/}" "$here/cce_seq_tb.sv"
    case $number in
    18)
        seq_case tests/cases/job_k4 +extra_noise=1 > "$out/run.log" 2>&1
        ;;
    20)
        seq_case tests/cases/job_k4 +sat_pass=output > "$out/run.log" 2>&1
        ;;
    101)
        python3 "$here/cce_seq_whiten_case.py" "$out/cases"
        seq_case "$out/cases/z_retry" > "$out/run.log" 2>&1
        ;;
    102)
        # The period comes from a run without the halt on the same build
        seq_case tests/cases/job_k4 > "$out/free.log" 2>&1
        period=$(sed -n 's/^rotation period \([0-9]*\),.*/\1/p' "$out/free.log")
        echo "rotation period without ROUND_HALT: ${period:-none}"
        [ -n "$period" ] || { echo "FAIL  no rotation period in $out/free.log"; exit 2; }
        seq_case tests/cases/job_k4 +halt=1 "+rotation_period=$period" > "$out/run.log" 2>&1
        ;;
    esac
    verdict "$out/run.log" '^PASS cce_seq_tb'
    ;;
esac
