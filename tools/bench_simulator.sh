#!/usr/bin/env bash
# Every run of the cluster testbench in Poppy, four-state; fails on any run without BENCH PASS
set -u
cd "$(dirname "$0")/.."
out=${BENCH_OUT:-build/bench_simulator}
threads=${BENCH_THREADS:-2}
mkdir -p "$out"

design=${1:-designs/mxu_cluster.json}
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
[ "${#runs[@]}" -gt 0 ] || { echo "no bench runs found"; exit 1; }

# A patched copy of rtl/, tb/ and macros/ (revision B1) runs from its own folder.
out=$(realpath -m "$out")
cd "${2:-.}" || exit 1

passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    # A failed assertion ends the run, so its log never reaches BENCH PASS.
    poppy sim -f tb/mxu_cluster_tb.f --top mxu_cluster_tb --timescale 1ns/1ps --seed 1 --threads "$threads" \
        --build-threads "$threads" --stop-after-errors 1 $run +period_ns=1.0 > "$out/$name.log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$out/$name.log" | grep -v '^\s*$' | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
        passed=$((passed + 1))
        echo "pass $run"
    else
        failed=$((failed + 1))
        echo "FAIL $run (exit $status): $(grep -m1 -i 'BENCH FAIL\|error' "$out/$name.log")"
    fi
done
echo "bench in Poppy: $passed passed, $failed failed"
[ $failed -eq 0 ]
