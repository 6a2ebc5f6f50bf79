#!/usr/bin/env bash
# Runs make signoff's steps in three lanes: tiles; the tops of A0, B0 and B1; and the tops of B2 and
# C0. A top's build starts once its tile's build has ended, and its sign-off run once the tile's sign-off
# run and checks have ended, since the top's levels check reads the tile's report. B2's top is built
# beside B1's sign-off run, and judged once that run has ended, because two top sign-off runs beside a
# tile's ran the machine out of memory. C0's steps follow B2's in the same lane. Each step runs even
# when one before it failed.
#
# The step lists come from make: TILE_A0 CLUSTER_A0 TILE_B0 CLUSTER_B0 CLUSTER_B1 TILE_B2 CLUSTER_B2
# CLUSTER_C0.
# The first step of each list is the build of that revision.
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
        touch "$marks/$step.done"
    done
}

wait_for() {
    until [ -e "$marks/$1.done" ]; do sleep 30; done
}

first() { echo "$1"; }
rest() { shift; echo "$@"; }

tiles() {
    run_steps tiles $TILE_A0
    touch "$marks/tile_a0.done"
    run_steps tiles $TILE_B0
    touch "$marks/tile_b0.done"
    run_steps tiles $TILE_B2
    touch "$marks/tile_b2.done"
}

tops() {
    wait_for "$(first $TILE_A0)"
    run_steps tops "$(first $CLUSTER_A0)"
    wait_for tile_a0
    run_steps tops $(rest $CLUSTER_A0)
    wait_for "$(first $TILE_B0)"
    run_steps tops "$(first $CLUSTER_B0)"
    wait_for tile_b0
    run_steps tops $(rest $CLUSTER_B0) $CLUSTER_B1
}

top_b2() {
    wait_for "$(first $CLUSTER_B1)"
    wait_for "$(first $TILE_B2)"
    run_steps top-b2 "$(first $CLUSTER_B2)"
    wait_for tile_b2
    wait_for "$(echo $CLUSTER_B1 | tr ' ' '\n' | grep '^signoff-')"
    run_steps top-b2 $(rest $CLUSTER_B2) $CLUSTER_C0
}

started=$(date +%s)
tiles &
tops &
top_b2 &
wait
echo "signoff: $(( ($(date +%s) - started) / 60 )) minutes"
if [ -s "$marks/failed" ]; then
    echo "signoff: failed: $(tr '\n' ' ' < "$marks/failed")"
    exit 1
fi
echo "signoff: every revision of every level and every own check passed"
