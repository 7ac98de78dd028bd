#!/usr/bin/env bash
# ============================================================================
# run_top.sh   top-level unit bench on the pivot clamp case and the stops
# ============================================================================
# Usage: tb/unit/run_top.sh [BUILD]
# BUILD defaults to build/top. DESIGN_ROOT from the environment names
# another copy of the design's sources.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/top}
cases=$build/run/tests/cases

rm -rf "$cases"
mkdir -p "$cases"
python3 "$root/tb/unit/cce_top_cases.py" "$cases"
cp -r "$root/tests/cases/job_k4" "$cases/"

"$root/tools/top_sim.sh" "$build" \
    "+test=saturation +case=pivot_clamp +period_ns=10.0" \
    "+test=saturation +case=pivot_clamp +period_ns=12.5" \
    "+test=stops +period_ns=10.0" \
    "+test=stops +period_ns=12.5"
