#!/usr/bin/env bash
# ============================================================================
# run.sh   run the unit testbenches in both simulators
# ============================================================================
# Usage: tb/unit/run.sh [BENCH ..], with SEED from the environment (default 1).
# Without BENCH it also runs the sequencer bench on the job_k4 case and on
# the two cases of the output peak's sources.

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

# Sequencer bench, Verilator only, on one full job
if [ $sequencer -eq 1 ]; then
    echo "== cce_seq_tb job_k4: verilator"
    "$here/core_sim.sh" seq job_k4
fi
if [ $sequencer -eq 1 ]; then
    echo "== cce_seq_tb peak sources: verilator"
    "$here/seq_peak.sh"
fi
