#!/usr/bin/env bash
# =============================================================================
# clock_report_fault.sh : the clock report must fail on a late flop
# =============================================================================
set -uo pipefail

odb=${1:-build/sf_slice/4_cts.odb}
sdc=${2:-constraints/sf_slice_func.sdc}
out=build/ownchecks/clock_report_fault
mkdir -p "$out"

ODB=$odb BAD_ODB=$out/bad.odb \
  openroad -no_init -exit tests/cases/clock_report_fault.tcl > "$out/plant.log" 2>&1 \
  || { tail -n 20 "$out/plant.log"; exit 1; }
flop=$(sed -n 's/^delayed //p' "$out/plant.log")

ODB=$out/bad.odb SDC=$sdc openroad -no_init -exit scripts/clock_report.tcl > "$out/check.log" 2>&1
status=$?
grep -A 30 "^Clock " "$out/check.log"

if [ "$status" -ne 0 ] && grep -qF "latest late arrival" "$out/check.log" \
   && grep -F "latest late arrival" "$out/check.log" | grep -qF "$flop/CLK" \
   && grep -q "^  insertion .* is above" "$out/check.log" \
   && grep -q "^  skew .* is above" "$out/check.log"; then
  echo "clock report caught the late flop"
  exit 0
fi
echo "clock report missed the planted fault (exit $status)"
exit 1
