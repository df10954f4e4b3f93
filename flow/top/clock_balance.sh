#!/usr/bin/env bash
# =============================================================================
# clock_balance.sh : clock-balance stage of the routed top
# =============================================================================
# The flat skew (section 6 of the specification) is measured on the routed
# top over the routed slice, and the top's clock buffers are swapped between
# their threshold-voltage flavours to narrow it, which keeps every wire.
# Each round measures in sta (flow/top/clock_balance.tcl) and chooses the
# next swaps from a model (flow/top/clock_balance.py); the round with the
# least measured skew is applied to the routed database (5_clock.odb).
#
# usage: clock_balance.sh TOP_DIR SLICE_DIR SDC ROUNDS
# Needs THREADS and PYTHON in the environment.
set -euo pipefail

top=$1
slice=$2
sdc=$3
rounds=$4
work=$top/clock_balance
rm -rf "$work"
mkdir -p "$work"

# The routed top's parasitics and its netlist, with the nets named alike
DB=$top/5_route.odb SPEF=$top/5_route.spef openroad -no_init -exit flow/common/extract.tcl
OUT_DIR=$top MODE=netlist NETLIST=$work/5_route.v openroad -no_init -exit flow/top/clock_swaps.tcl

spef="$top/5_route.spef"
for index in 0 1 2 3 4 5 6 7; do
    spef="$spef g_slice[$index].u_slice=$slice/6_final.spef"
done

: > "$work/swaps_0.txt"
report=$top/clock_balance.rpt
{
    echo "Flat clock skew of the routed top over the routed slice, SS with the derates of $sdc, in ps"
    printf "%-6s %-6s %-14s %-12s %s\n" round swaps earliest_early latest_late skew
} > "$report"

best_round=""
best_skew=""
for ((round = 0; round <= rounds; round++)); do
    DESIGN=sf_top NETLISTS="$work/5_route.v $slice/6_final.v" SPEF="$spef" SDC=$sdc \
        SWAPS=$work/swaps_$round.txt OUT=$work/round_$round \
        sta -no_init -no_splash -exit flow/top/clock_balance.tcl > "$work/round_$round.log" 2>&1 \
        || { tail -n 20 "$work/round_$round.log"; exit 1; }
    grep '^clock_balance:' "$work/round_$round.log"
    read -r early late < <(awk 'NR == 1 {e = $2; l = $3} {if ($2 < e) e = $2; if ($3 > l) l = $3} END {print e, l}' \
        "$work/round_$round.sinks")
    skew=$(awk -v e="$early" -v l="$late" 'BEGIN {printf "%.1f", l - e}')
    printf "%-6s %-6s %-14s %-12s %s\n" "$round" "$(wc -l < "$work/swaps_$round.txt")" "$early" "$late" "$skew" >> "$report"
    if [ -z "$best_skew" ] || awk -v a="$skew" -v b="$best_skew" 'BEGIN {exit !(a < b)}'; then
        best_skew=$skew
        best_round=$round
    fi
    if [ "$round" -lt "$rounds" ]; then
        "$PYTHON" flow/top/clock_balance.py "$work/round_$round" "$work/swaps_$round.txt" \
            "$work/swaps_$((round + 1)).txt"
    fi
done

echo "round $best_round applied, flat skew $best_skew ps" >> "$report"
cp "$work/swaps_$best_round.txt" "$top/clock_swaps.txt"
{
    echo "Swaps applied:"
    cat "$top/clock_swaps.txt"
} >> "$report"
OUT_DIR=$top MODE=apply SWAPS=$top/clock_swaps.txt openroad -no_init -exit flow/top/clock_swaps.tcl
cat "$report"
