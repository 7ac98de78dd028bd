#!/usr/bin/env bash
# ============================================================================
# base_build.sh   a released layout from its commit, stage by stage
# ============================================================================
# Usage: scripts/base_build.sh COMMIT FOLDER THREADS DIGESTS [LEVEL]
# The committed files of COMMIT go to FOLDER/src, and that commit's own
# make builds FOLDER/flow one stage at a time. After each stage its file is
# compared with the released one, and the build stops at the first difference.
set -euo pipefail

commit=$1
folder=$2
threads=$3
digests=$4
level=${5:-}
level_arg=()
[ -n "$level" ] && level_arg=(LEVEL="$level")

if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
    echo "FAIL  base: commit $commit is not in this checkout (a shallow clone?)."
    echo "      The metal-only ECO is laid on a released layout, which is made from that commit:"
    echo "      clone the repository in full (git clone without --depth, or git fetch --unshallow)."
    exit 1
fi

src=$folder/src
flow=$PWD/$folder/flow
check=$(realpath scripts/base_check.py)
digests=$(realpath "$digests")

# The source copy is made again only when it differs from the commit.
mkdir -p "$src" "$flow"
tree=$(git rev-parse "$commit^{tree}")
if [ "$(cat "$folder/src.tree" 2>/dev/null)" != "$tree" ]; then
    rm -rf "$src" && mkdir -p "$src"
    git archive "$commit" | tar -x -C "$src"
    echo "$tree" > "$folder/src.tree"
fi

# The caller's make exports its own synthesis stage folder; the base's make
# sets its own. A derivative copies the strip's synthesis, which is made
# first in the base's own strip folder.
unset SYNTH_STAGES
if [ -n "$level" ] && [ "$level" != cce ]; then
    make --no-print-directory -C "$src" LEVEL=cce BUILD=build/flow THREADS="$threads" synth \
        > "$folder/strip_synth.log" 2>&1 || { tail -20 "$folder/strip_synth.log"; echo "FAIL  base: the strip's synthesis"; exit 1; }
fi

stages=(synth:synth.v floorplan:floorplan.def place:place.def cts:cts.def route:route.def eco:eco.def
        final:final.def final:final.v)
for entry in "${stages[@]}"; do
    target=${entry%%:*}
    file=${entry#*:}
    make --no-print-directory -C "$src" "${level_arg[@]}" BUILD="$flow" THREADS="$threads" "$target" \
        > "$folder/$target.log" 2>&1 || { tail -20 "$folder/$target.log"; echo "FAIL  base: stage $target"; exit 1; }
    python3 "$check" "$digests" "$flow" "$file"
done
echo "$threads" > "$flow/threads.txt"
