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
cp "$root"/rtl/cce_pkg.sv "$root"/rtl/cce_seq.sv "$root"/rtl/cce_ingest.sv "$root"/tb/unit/cce_clkgate_model.sv "$out/src/"
cp "$root"/tb/proofs/*.sv "$root"/tb/proofs/*.sby "$out/"
cp "$out"/frame_error_*.sv "$out/src/"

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

cd "$out"
status=0
for task in ingest sequencer control; do
    sby -f frame_error_reset.sby "$task" > "$task.log" 2>&1 || true
    result=$(grep -o 'DONE ([A-Z]*' "$task.log" | tail -1 | cut -d'(' -f2)
    expected=PASS
    [[ $task == control ]] && expected=FAIL
    printf '%-10s %-6s (expected %s)\n' "$task" "${result:-none}" "$expected"
    [[ $result == "$expected" ]] || status=1
done
exit $status
