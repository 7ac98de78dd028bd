#!/usr/bin/env bash
# ============================================================================
# run.sh   run the unit testbenches in both simulators
# ============================================================================
# Usage: tb/unit/run.sh [BENCH ..], with SEED from the environment (default 1).
# Without BENCH it also runs the bank bench, the sequencer bench on the
# job_k4 case with the checks of the seed 2 draw, on the z_retry case and
# on the two cases of the output peak's sources, and the top-level unit
# bench on the pivot clamp case and the stops.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
benches=("$@")
sequencer=0
if [ ${#benches[@]} -eq 0 ]; then
    benches=(cce_lane_tb cce_ingest_tb cce_out_tb cce_out_stalls_tb cce_regs_stalls_tb)
    sequencer=1
fi

for bench in "${benches[@]}"; do
    "$here/../../tools/unit_sim.sh" "$bench" "${SEED:-1}"
done

# Bank and sequencer benches, Verilator only. The halted sequencer run
# takes its rotation period from the free run before it.
if [ $sequencer -eq 1 ]; then
    echo "== cce_bank_tb: verilator"
    "$here/core_sim.sh" bank
    generated=$here/../../build/core/generated
    mkdir -p "$generated"
    echo "== cce_seq_tb job_k4: verilator"
    "$here/core_sim.sh" seq job_k4 | tee "$generated/job_k4.log"
    period=$(sed -n 's/^rotation period \([0-9]*\),.*/\1/p' "$generated/job_k4.log")
    echo "== cce_seq_tb job_k4 with extra noise vectors and output saturation: verilator"
    "$here/core_sim.sh" seq job_k4 -- +extra_noise=1 +sat_pass=output
    echo "== cce_seq_tb job_k4 with saturation in the measuring pass: verilator"
    "$here/core_sim.sh" seq job_k4 -- +sat_pass=measure
    echo "== cce_seq_tb job_k4 with ROUND_HALT: verilator"
    "$here/core_sim.sh" seq job_k4 -- +halt=1 "+rotation_period=${period:?no rotation period printed}"
    echo "== cce_seq_tb z_retry: verilator"
    python3 "$here/cce_seq_whiten_case.py" "$generated"
    "$here/core_sim.sh" seq "$generated/z_retry"
fi
if [ $sequencer -eq 1 ]; then
    echo "== cce_seq_tb peak sources: verilator"
    "$here/seq_peak.sh"
    echo "== cce_top_tb pivot clamp case and stops: both simulators"
    "$here/run_top.sh"
fi
