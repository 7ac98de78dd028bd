#!/usr/bin/env bash
# ============================================================================
# run_pivot.sh   pivot unit testbench against fresh model vectors
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

python3 tb/unit/cce_pivot_vectors.py build/pivot/pivot_vectors.hex
tools/unit_sim.sh cce_pivot_tb "${SEED:-1}"
tools/unit_sim.sh cce_pivot_clamp_tb "${SEED:-1}"
