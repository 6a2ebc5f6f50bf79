#!/usr/bin/env bash
# The collision sweeps must fail on register files that break each same-cycle rule
set -u
cd "$(dirname "$0")/.."
out=${COLLIDE_BAD_OUT:-build/collide_bad}
mkdir -p "$out"

# name, the sweep that must fail, and the change to mxu_registers.sv, split at @
mutants=(
  "clear_wins@CLEAR against@s/<= \([a-z_]*\)_error || (\1 \&\& !clear_write)/<= (\1_error || \1) \&\& !clear_write/"
  "requant_through@REQUANT write@s/cfg_shift        <= staging_shift;/cfg_shift        <= (write_enable \&\& bus_address == ADDRESS_REQUANT) ? bus_write_data[4:0] : staging_shift;/"
  "scale_through@SCALE write@s/^      cfg_scale <= staging_scale;/      for (int n = 0; n < CHANNELS; n++) cfg_scale[16*n +: 16] <= (write_enable \&\& scale_selected \&\& scale_index == 6'(n)) ? bus_write_data[15:0] : staging_scale[16*n +: 16];/"
  "start_lost@START against a layer's end:@s/|| start_write;/|| (start_write \&\& !layer_done);/"
  "pending_start@with one pending@s/bus_write_data\[0\] \&\& start_pending;/bus_write_data[0] \&\& start_pending \&\& !layer_done;/"
  "shape_through@SHAPE write@s/cfg_positions_m1 <= staging_positions_m1;/cfg_positions_m1 <= (write_enable \&\& bus_address == ADDRESS_SHAPE) ? bus_write_data[5:0] : staging_positions_m1;/"
  "tiles_through@TILES write@s/cfg_tiles_m1     <= staging_tiles_m1;/cfg_tiles_m1     <= (write_enable \&\& bus_address == ADDRESS_TILES) ? bus_write_data[15:0] : staging_tiles_m1;/"
  "length_clear_wins@CLEAR against WGT_LENGTH@s/<= wgt_length_error || (wgt_length \&\& !clear_write)/<= (wgt_length_error || wgt_length) \&\& !clear_write/"
)

failed=0
for entry in "${mutants[@]}"; do
    IFS='@' read -r name sweep change <<< "$entry"
    mkdir -p "$out/$name"
    sed -e "$change" rtl/mxu_registers.sv > "$out/$name/mxu_registers.sv"
    if cmp -s rtl/mxu_registers.sv "$out/$name/mxu_registers.sv"; then
        echo "$name: the change no longer matches mxu_registers.sv"
        failed=1
        continue
    fi
    sed -e "s|^rtl/mxu_registers.sv|$out/$name/mxu_registers.sv|" rtl/mxu_cluster.f > "$out/$name/cluster.f"
    sed -e "s|-f rtl/mxu_cluster.f|-f $out/$name/cluster.f|" tb/mxu_cluster_tb.f > "$out/$name/tb.f"
    poppy sim --threads 4 -f "$out/$name/tb.f" --top mxu_cluster_tb --timescale 1ns/1ps --seed 1 \
        +test=sequence +seed=5 +collide +period_ns=1.0 > "$out/$name.log" 2>&1
    first=$(grep -m1 "BENCH FAIL" "$out/$name.log")
    if ! grep -q "^BENCH " "$out/$name.log"; then
        echo "$name: the run did not reach a verdict: $(grep -m1 -i error "$out/$name.log")"
        failed=1
    elif grep -q "^BENCH PASS" "$out/$name.log" || [ -z "$first" ]; then
        echo "$name: the collision sweeps passed"
        failed=1
    elif ! awk '/BENCH FAIL/ { print last; exit } /: delay |: the event meets/ { last = $0 }' "$out/$name.log" \
            | grep -q "$sweep"; then
        echo "$name: failed outside the $sweep sweep: $first"
        failed=1
    else
        echo "$name: $first"
    fi
done
[ $failed -eq 0 ] && echo "collide-bad-input: every broken register file fails its sweep"
[ $failed -eq 0 ]
