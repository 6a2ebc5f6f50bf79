#!/usr/bin/env bash
# Runs make signoff's steps in two lanes, tiles and tops, so that a tile's revision is built and judged
# beside the top of the revision before. Each step runs even when one before it failed, and the lanes
# meet where a top needs a tile's views and sign-off report. Memory allows one top sign-off beside one
# tile sign-off, and never two tops.
#
# The step lists come from make: TILE_A0 CLUSTER_A0 TILE_B0 CLUSTER_B0 CLUSTER_B1 TILE_B2 CLUSTER_B2.
set -u

marks="${SIGNOFF_MARKS:?}"
make_command="${MAKE:-make}"
rm -rf "$marks"
mkdir -p "$marks"

run_steps() {
    local lane=$1
    shift
    for step in "$@"; do
        echo "== $lane: $step"
        if ! $make_command --no-print-directory "$step" > "$marks/$step.log" 2>&1; then
            echo "$step" >> "$marks/failed"
            echo "== $lane: $step failed"
        fi
        tail -5 "$marks/$step.log"
    done
}

wait_for() {
    until [ -e "$marks/$1.done" ]; do sleep 30; done
}

tiles() {
    run_steps tiles $TILE_A0
    touch "$marks/tile_a0.done"
    run_steps tiles $TILE_B0
    touch "$marks/tile_b0.done"
    run_steps tiles $TILE_B2
    touch "$marks/tile_b2.done"
}

tops() {
    wait_for tile_a0
    run_steps tops $CLUSTER_A0
    wait_for tile_b0
    run_steps tops $CLUSTER_B0 $CLUSTER_B1
    wait_for tile_b2
    run_steps tops $CLUSTER_B2
}

started=$(date +%s)
tiles &
tops &
wait
echo "signoff: $(( ($(date +%s) - started) / 60 )) minutes"
if [ -s "$marks/failed" ]; then
    echo "signoff: failed: $(tr '\n' ' ' < "$marks/failed")"
    exit 1
fi
echo "signoff: every revision of every level and every own check passed"
