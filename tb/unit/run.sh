#!/usr/bin/env bash
# ============================================================================
# run.sh   run the unit testbenches in both simulators
# ============================================================================
# Usage: tb/unit/run.sh [BENCH ..], with SEED from the environment (default 1)

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
    for list in "$here"/*_tb.f; do
        benches+=("$(basename "$list" .f)")
    done
fi

for bench in "${benches[@]}"; do
    "$here/../../tools/unit_sim.sh" "$bench" "${SEED:-1}"
done
