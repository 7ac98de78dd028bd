#!/usr/bin/env bash
# ============================================================================
# stalls_mutant.sh   stall counter benches on a mutated RTL copy
# ============================================================================
# Usage: tb/unit/stalls_mutant.sh NAME [SEED]
# NAME is one of the changes listed in the script, or rtl for none. Both
# benches run in Verilator on a copy of the RTL that carries it, and the
# script fails when either bench fails, as it must for every change.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tb/unit
name=${1:?usage: stalls_mutant.sh NAME [SEED]}
seed=${2:-1}
out=$root/build/stallmut/$name
rm -rf "$out"
mkdir -p "$out/rtl"

# Mutated copy
for file in cce_pkg.sv cce_sync.sv cce_revision_bit.sv cce_regs.sv cce_out.sv; do
    cp "$root/rtl/$file" "$out/rtl/$file"
done
python3 - "$out/rtl" "$name" <<'PY' || exit 2
import sys
folder, name = sys.argv[1], sys.argv[2]
changes = {
    'no_start': ('cce_out.sv',
                 'end else if (start) begin',
                 "end else if (1'b0) begin"),
    'no_saturation': ('cce_out.sv',
                      "cmp_valid && !cmp_ready && stall_count != 16'hFFFF",
                      'cmp_valid && !cmp_ready'),
    'ready_ignored': ('cce_out.sv',
                      "cmp_valid && !cmp_ready && stall_count",
                      'cmp_valid && stall_count'),
    'read_rotations': ('cce_regs.sv',
                       "ADDR_OUT_STALLS:    read_value = {16'd0, out_stalls};",
                       "ADDR_OUT_STALLS:    read_value = {16'd0, status.rotations};"),
    'read_refused': ('cce_regs.sv',
                     "ADDR_OUT_STALLS:    read_value = {16'd0, out_stalls};",
                     ''),
    'old_id': ('cce_regs.sv',
               "BLOCK_ID = 32'h0CCE_0002;",
               "BLOCK_ID = 32'h0CCE_0001;"),
    # Mutant 29 of the sign-off draw on the release 1.3 RTL
    '29': ('cce_out.sv',
           "cmp_valid && !cmp_ready && stall_count",
           'cmp_valid && cmp_ready && stall_count'),
}
if name == 'rtl':
    sys.exit(0)
if name not in changes:
    sys.exit('unknown change %s; known: %s' % (name, ' '.join(changes)))
file, old, new = changes[name]
path = '%s/%s' % (folder, file)
text = open(path).read()
if text.count(old) != 1:
    sys.exit('%s: its text is not in %s once' % (name, file))
open(path, 'w').write(text.replace(old, new))
print('%s: %s' % (name, new.strip() or 'line removed'))
PY

status=0

run() {
    local bench=$1
    shift
    local build=$out/$bench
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
        grep -v '^\s*$' "$build/run.log" | grep -v '^-' | tail -n 6
        echo "FAIL  $bench seed $seed (see $build/run.log)"
        status=1
    fi
}

run cce_out_stalls_tb "$out/rtl/cce_out.sv"
run cce_regs_stalls_tb "$out/rtl/cce_pkg.sv" "$out/rtl/cce_sync.sv" "$out/rtl/cce_revision_bit.sv" \
    "$out/rtl/cce_regs.sv" "$here/cce_clkgate_model.sv"

exit $status
