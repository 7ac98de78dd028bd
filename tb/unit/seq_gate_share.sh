#!/usr/bin/env bash
# ============================================================================
# seq_gate_share.sh   sequencer clock gate open shares on the top testbench
# ============================================================================
# Usage: tb/unit/seq_gate_share.sh [PLUSARGS], default the workload test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/seq_gate_share
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

plusargs=("$@")
if [ ${#plusargs[@]} -eq 0 ]; then
    plusargs=(+test=workload +case=job_k4 +seed=1)
fi

rtl=(cce_pkg cce_sync cce_reset_sync cce_ring cce_revision_bit cce_regs cce_cmul cce_lane cce_pivot
     cce_ingest cce_xbar cce_bank cce_seq cce_out cce)

verilator --binary --timing --timescale 1ns/1ps --assert -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --top-module cce_tb -Mdir "$build" \
    -I"$root/tb" -I"$root/rtl" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv" \
    $(printf "$root/rtl/%s.sv " "${rtl[@]}") \
    "$root/rtl/sky130/cce_clkgate.sv" "$root/rtl/sky130/cce_sram_512x32.sv" \
    $(sed "s#^#$root/#" "$root/tb/cce_tb.f") \
    "$root/tb/unit/cce_seq_gate_share.sv" > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; exit 1; }

cd "$root"
"$build/Vcce_tb" +verilator+seed+1 "${plusargs[@]}" +period_ns=12.5 | tee "$build/run.log" \
    | grep -E "gate share|BENCH|Assertion"
grep -q "BENCH PASS" "$build/run.log"
