#!/usr/bin/env bash
# =============================================================================
# slvt_share_fault.sh : the SLVT share check must fail above its limit
# =============================================================================
set -uo pipefail

odb=${1:-build/sf_slice/6_final.odb}
out=build/ownchecks/slvt_share_fault
mkdir -p "$out"

ODB=$odb BAD_ODB=$out/bad.odb \
  openroad -no_init -exit tests/cases/slvt_share_fault.tcl > "$out/plant.log" 2>&1 \
  || { tail -n 20 "$out/plant.log"; exit 1; }
grep "^swapped" "$out/plant.log"

ODB=$out/bad.odb openroad -no_init -exit scripts/slvt_share.tcl > "$out/check.log" 2>&1
status=$?
grep -A 20 "^level" "$out/check.log"

# A limit above the specification's must be refused.
ODB=$odb LIMIT_PCT=40 openroad -no_init -exit scripts/slvt_share.tcl > "$out/relaxed.log" 2>&1
relaxed=$?
grep "slvt_share" "$out/relaxed.log"

if [ "$status" -ne 0 ] && grep -q "SLVT .* is above 28.00%" "$out/check.log" \
   && [ "$relaxed" -ne 0 ] && grep -q "is above the specification's" "$out/relaxed.log"; then
  echo "SLVT share check caught the swapped cells and refused the higher limit"
  exit 0
fi
echo "SLVT share check missed a planted fault (exit $status, $relaxed)"
exit 1
