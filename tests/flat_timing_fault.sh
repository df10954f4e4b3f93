#!/usr/bin/env bash
# =============================================================================
# flat_timing_fault.sh : flat timing must fail on a misplaced slice SPEF
# =============================================================================
set -uo pipefail

top_netlist=${1:-build/sf_top/6_final.v}
top_spef=${2:-build/sf_top/6_final.spef}
slice_netlist=${3:-build/sf_slice/6_final.v}
slice_spef=${4:-build/sf_slice/6_final.spef}
out=build/flat/fault
mkdir -p "$out"
rm -f "$out/summary.rpt"

# The last copy's parasitics go to the first copy by mistake, so the first
# is read twice and the last not at all. sta gives no message for this.
spef=$top_spef
for index in 0 1 2 3 4 5 6 0; do
  spef="$spef g_slice[$index].u_slice=$slice_spef"
done

DESIGN=sf_top MODE=func CORNER=SS SDC=constraints/sf_top_func.sdc OUT=$out/summary.rpt \
  NETLISTS="$top_netlist $slice_netlist" SPEF="$spef" THREADS=${THREADS:-4} \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/check.log" 2>&1
status=$?
if [ -f "$out/summary.rpt" ]; then
  cat "$out/summary.rpt"
else
  tail -n 20 "$out/check.log"
fi

if [ "$status" -ne 0 ] \
   && grep -q "^  [0-9]* nets in g_slice\[7\].u_slice have no parasitics" "$out/check.log" \
   && grep -q "^    g_slice\[0\].u_slice  *0$" "$out/check.log"; then
  echo "flat timing caught the unannotated slice copy"
  exit 0
fi
echo "flat timing missed the planted fault (exit $status)"
exit 1
