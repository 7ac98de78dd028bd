#!/usr/bin/env bash
# ============================================================================
# run.sh   run the datapath unit testbenches in both simulators
# ============================================================================
# Usage: tb/unit/run.sh [BENCH ..], with SEED from the environment (default 1)

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
    benches=(cce_lane_tb cce_ingest_tb cce_out_tb)
fi

for bench in "${benches[@]}"; do
    "$here/../../tools/unit_sim.sh" "$bench" "${SEED:-1}"
done
