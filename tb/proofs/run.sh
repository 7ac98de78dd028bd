#!/usr/bin/env bash
# ============================================================================
# run.sh   mutant equivalence proofs of the bench's mutants section
# ============================================================================
# Usage: tb/proofs/run.sh [OUT]   (default build/h2-proofs)

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/h2-proofs}
rm -rf "$out"
mkdir -p "$out/src"
cp "$root"/rtl/cce_pkg.sv "$root"/rtl/cce_seq.sv "$root"/rtl/cce_ingest.sv "$root"/rtl/cce_pivot.sv \
    "$root"/rtl/cce_sync.sv "$root"/rtl/cce_reset_sync.sv "$root"/rtl/cce_ring.sv \
    "$root"/rtl/cce_revision_bit.sv "$root"/rtl/cce_regs.sv "$root"/tb/unit/cce_clkgate_model.sv "$out/src/"
cp "$root"/tb/proofs/*.sv "$root"/tb/proofs/*.sby "$out/"
cp "$out"/frame_error_*.sv "$out"/rsq_mant_div.sv "$out"/os_part_load.sv "$out"/request_sync.sv "$out/src/"

# Mutant: frame_error loads its next value at every edge and has no reset
python3 - "$out/src/cce_ingest.sv" "$out/src/cce_ingest_mutant.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
steps = [
    ("module cce_ingest #(", "module cce_ingest_mutant #("),
    ("            frame_error <= 1'b0;\n", ""),
    ("            frame_error <= accept & take & (early | late);\n", ""),
    ("\nendmodule", "\n    always_ff @(posedge clk)\n"
                    "        frame_error <= accept & take & (early | late);\n\nendmodule"),
]
for old, new in steps:
    if text.count(old) != 1:
        sys.exit(f"mutant: '{old.strip()}' not found exactly once")
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
PY

# Seed 2 draw, mutants 2 and 100: the pivot copy forms the mutated register
# beside the design's own and shows it on an added port, and the register
# block copy takes a synchronizer whose first stage has no reset
python3 - "$out/src" <<'PY'
import sys
folder = sys.argv[1]

def rewrite(source, target, steps):
    text = open('%s/%s' % (folder, source)).read()
    for old, new in steps:
        if text.count(old) != 1:
            sys.exit(f"{target}: '{old.strip()}' not found exactly once")
        text = text.replace(old, new)
    open('%s/%s' % (folder, target), 'w').write(text)

# Mutant 2: the S_DIV arm of the root sequence falls to the default for rsq_mant
rewrite('cce_pivot.sv', 'cce_pivot_proof.sv', [
    ('module cce_pivot (', 'module cce_pivot_proof ('),
    ('    output logic        rsq_bad\n',
     '    output logic        rsq_bad,\n    output logic [17:0] rsq_mant_mutant\n'),
    ('\n`ifndef SYNTHESIS',
     """
    always_ff @(posedge root_clk) begin
        case (state_q)
            S_NORM: ;
            S_SQRT: begin
                if (count_q == 6'd17)
                    rsq_mant_mutant <= root_next[17] ? 18'h1FFFF : root_next;
            end
            default: rsq_mant_mutant <= 18'd0;
        endcase
    end

`ifndef SYNTHESIS"""),
])

# Mutant 100: the first stage of the register block's request synchronizer
# has no reset
rewrite('cce_sync.sv', 'cce_sync_mutant.sv', [
    ('module cce_sync #(', 'module cce_sync_mutant #('),
    ("""    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
            q     <= '0;
        end else begin
            stage <= d;
            q     <= stage;
        end
    end""",
     """    always_ff @(posedge clk)
        stage <= d;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            q <= '0;
        else
            q <= stage;
    end"""),
])
rewrite('cce_regs.sv', 'cce_regs_mutant.sv', [
    ('module cce_regs\n', 'module cce_regs_mutant\n'),
    ('    cce_sync u_request_sync (', '    cce_sync_mutant u_request_sync ('),
])
PY

# Seed 2 draw, mutant 21, against the RTL; the control drops the space
# condition instead, which does change the sequencer
for task in design control; do
    mkdir -p "$out/os_word_go_$task"
    cp "$root"/rtl/cce_pkg.sv "$root"/rtl/cce_seq.sv "$root"/tb/unit/cce_clkgate_model.sv \
        "$root"/tb/proofs/os_word_go.ys "$out/os_word_go_$task/"
    echo os_word_go > "$out/os_word_go_$task/unmatched.txt"
done
python3 - "$out" <<'PY'
import sys
out = sys.argv[1]
text = open('%s/os_word_go_design/cce_seq.sv' % out).read()
old = "assign os_word_go   = (os_state == OS_WORDS) && (space != 5'd0) && !stopping;"
if text.count(old) != 1:
    sys.exit('os_word_go: its assignment not found exactly once')
for task, new in (('design', "assign os_word_go   = (1'b1) && (space != 5'd0) && !stopping;"),
                  ('control', "assign os_word_go   = (os_state == OS_WORDS) && (1'b1) && !stopping;")):
    gate = text.replace(old, new).replace('module cce_seq\n', 'module cce_seq_gate\n')
    open('%s/os_word_go_%s/cce_seq_gate.sv' % (out, task), 'w').write(gate)
PY

cd "$out"
status=0
for entry in frame_error_reset:ingest frame_error_reset:sequencer frame_error_reset:control \
             rsq_mant_div:design rsq_mant_div:control os_part_load:design os_part_load:control \
             request_sync:design request_sync:control; do
    file=${entry%%:*}
    task=${entry#*:}
    sby -f "$file.sby" "$task" > "${file}_$task.log" 2>&1 || true
    result=$(grep -o 'DONE ([A-Z]*' "${file}_$task.log" | tail -1 | cut -d'(' -f2)
    expected=PASS
    [[ $task == control ]] && expected=FAIL
    printf '%-18s %-10s %-6s (expected %s)\n' "$file" "$task" "${result:-none}" "$expected"
    [[ $result == "$expected" ]] || status=1
done
for task in design control; do
    result=FAIL
    (cd "os_word_go_$task" && yosys -q -l yosys.log os_word_go.ys > /dev/null 2>&1) && result=PASS
    grep -q 'unproven' "os_word_go_$task/yosys.log" || [[ $result == PASS ]] || result=none
    expected=PASS
    [[ $task == control ]] && expected=FAIL
    printf '%-18s %-10s %-6s (expected %s)\n' os_word_go "$task" "$result" "$expected"
    [[ $result == "$expected" ]] || status=1
done
exit $status
