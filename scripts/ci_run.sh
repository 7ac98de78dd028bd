#!/usr/bin/env bash
# ============================================================================
# ci_run.sh   CI steps in three parallel groups
# ============================================================================
# Usage: scripts/ci_run.sh OUT_DIR THREADS FUNCTION_THREADS
# The last line is "N passed, M failed"; CI reads it.
set -uo pipefail

out=${1:-build/ci}
threads=${2:-4}
function_threads=${3:-$threads}
logs=$out/logs
mkdir -p "$logs"

# Groups run side by side, the steps of a group one after another, so
# that the layout steps keep their order and the long function checks
# start at once.
groups=(
    "ci-function"
    "ci-flow equiv-place ci-early ci-2x1"
    "ci-unit ci-pivot ci-ring ci-ihp"
)
if [ -n "${CI_GROUPS:-}" ]; then
    IFS=';' read -r -a groups <<< "$CI_GROUPS"
fi

run_group() {
    local index=$1
    shift
    local result=$logs/group$index.result
    : > "$result"
    for step in "$@"; do
        local step_threads=$threads
        [ "$step" = ci-function ] && step_threads=$function_threads
        local start
        start=$(date +%s)
        if make --no-print-directory THREADS="$threads" CI_THREADS="$step_threads" "$step" \
            > "$logs/$step.log" 2>&1; then
            echo "PASS  $step  $(( $(date +%s) - start )) s" >> "$result"
        else
            echo "FAIL  $step  $(( $(date +%s) - start )) s" >> "$result"
            for rest in "$@"; do
                if [ "$rest" != "$step" ] && ! grep -q "  $rest  " "$result"; then
                    echo "SKIP  $rest  (after $step failed)" >> "$result"
                fi
            done
            return 1
        fi
    done
}

started=$(date +%s)
pids=()
for index in "${!groups[@]}"; do
    # shellcheck disable=SC2086
    run_group "$index" ${groups[$index]} &
    pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid"; done

# Step logs, the failing ones in full
passed=0
failed=0
for index in "${!groups[@]}"; do
    while read -r status step rest; do
        case $status in
            PASS) passed=$((passed + 1)); tail -n 25 "$logs/$step.log" ;;
            FAIL) failed=$((failed + 1)); cat "$logs/$step.log" ;;
            SKIP) failed=$((failed + 1)) ;;
        esac
        echo "$status  $step  $rest"
    done < "$logs/group$index.result"
done
echo "CI wall time $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
