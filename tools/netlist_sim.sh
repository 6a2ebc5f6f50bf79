#!/usr/bin/env bash
# Scan flush or four-state reset check of a final netlist in Poppy
set -u
cd "$(dirname "$0")/.."

usage() { echo "usage: $0 flush|reset tile|cluster OUT_DIR TOP_NETLIST [TILE_NETLIST]"; exit 2; }
[ $# -ge 4 ] || usage
check=$1
level=$2
out=$3
shift 3
netlists=("$@")
seed=${SEED:-1}
threads=${THREADS:-2}
limit=${TIME_LIMIT:-1800}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

case $check in
    flush) bench=scan_flush_tb; verdict=FLUSH ;;
    reset) bench=reset_x_tb;    verdict=RESET ;;
    *) usage ;;
esac
case $level in
    tile)    top=mxu_tile;    order=()
             [ ${#netlists[@]} -eq 1 ] || { echo "$verdict FAIL the tile takes one netlist"; exit 1; } ;;
    cluster) top=mxu_cluster; order=(--partition-order 'g_tile[{t}].u_tile:8')
             [ ${#netlists[@]} -eq 2 ] || { echo "$verdict FAIL the cluster needs its netlist and the tile's"; exit 1; } ;;
    *) usage ;;
esac
mkdir -p "$out/cells"

# Netlists are copied first, so that the trace and the simulation read the same text even while a
# layout run rewrites its results.
names=("$top" mxu_tile)
for index in "${!netlists[@]}"; do
    [ -s "${netlists[$index]}" ] || { echo "$verdict FAIL no netlist ${netlists[$index]}"; exit 1; }
    cp "${netlists[$index]}" "$out/${names[$index]}.v"
    echo "${names[$index]}: ${netlists[$index]} ($(md5sum < "${netlists[$index]}" | cut -c1-12))"
    netlists[$index]=$out/${names[$index]}.v
done

# Cell models
# The kit's models are RVT only, so the LVT and SLVT cells are renamed copies. The clock gate is
# left out of the LVT copy because the project's own model in macros/ takes its place.
models=$platform/verilog/stdcell
sources=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v)
[ ${#sources[@]} -eq 5 ] && [ -s "${sources[0]}" ] || { echo "$verdict FAIL cell models missing in $models"; exit 1; }
for source in "${sources[@]}"; do
    name=$(basename "$source")
    cp "$source" "$out/cells/$name"
    for vt in L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$source" \
          | awk '$1 == "module" && $2 == "ICGx1_ASAP7_75t_L" { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
          > "$out/cells/${name/_RVT_/_${vt}VT_}"
    done
done

# Sources
{
    ls "$out"/cells/*.v
    echo macros/ICGx1_ASAP7_75t_L.sv
    echo macros/fakeram7_256x32.sv
    echo macros/fakeregfile_64x64.sv
    printf '%s\n' "${netlists[@]}"
    echo "tb/netlist/${level}_harness.sv"
    echo "tb/netlist/$bench.sv"
} > "$out/sources.f"

# Chain lengths and inversions from the netlist itself
arguments=()
if [ "$check" = flush ]; then
    rm -f "$out/chains.f" "$out/chains.json"
    python3 scripts/scan_chains.py "${netlists[@]}" --top "$top" "${order[@]}" \
        --json "$out/chains.json" --plusargs "$out/chains.f" > "$out/trace.log" 2>&1
    status=$?
    cat "$out/trace.log"
    [ $status -eq 0 ] || { echo "FLUSH FAIL the scan chains of $top do not trace (exit $status)"; exit 1; }
    arguments=(-f "$out/chains.f")
fi

start=$(date +%s%N)
timeout "$limit" poppy sim -f "$out/sources.f" "${arguments[@]}" --top "$bench" --timescale 1ns/10ps \
    -nospecify --seed "$seed" --threads "$threads" > "$out/$bench.log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s%N)" 'BEGIN { printf "%.1f", (end - start) / 1e9 }')
grep -E "^(((ERROR|FATAL): .*)?$verdict |  [a-z]|data outputs|flush of|reset of)" "$out/$bench.log"

# A module given twice would let one copy stand in for the other unseen.
if grep -q "declared twice" "$out/$bench.log"; then
    grep "declared twice" "$out/$bench.log" | head -3
    echo "$verdict FAIL a module is declared twice in the sources"
    exit 1
fi

last=$(grep -E "^((ERROR|FATAL): .*)?$verdict (PASS|FAIL)" "$out/$bench.log" | tail -1)
if [ $status -eq 0 ] && [[ $last == "$verdict PASS"* ]] && ! grep -q "$verdict FAIL" "$out/$bench.log"; then
    echo "$check of $top passed in $seconds s (seed $seed)"
    exit 0
fi
[ $status -eq 124 ] && echo "$verdict FAIL the simulation ran past $limit s"
grep -iE "error|fatal" "$out/$bench.log" | grep -v "$verdict" | head -3
echo "$check of $top FAILED (exit $status, $seconds s); log in $out/$bench.log"
exit 1
