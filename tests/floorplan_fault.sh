#!/usr/bin/env bash
# =============================================================================
# floorplan_fault.sh : the floorplan check must fail on a planted fault
# =============================================================================
set -uo pipefail

slice=build/sf_slice
out=build/ci/floorplan_fault
mkdir -p "$out"

PLACE_ODB=$slice/4_place.odb BAD_ODB=$out/bad_place.odb \
  openroad -no_init -exit tests/cases/floorplan_fault.tcl > "$out/plant.log" 2>&1 \
  || { tail -n 20 "$out/plant.log"; exit 1; }

LEVEL=sf_slice FLOORPLAN_ODB=$slice/2_floorplan.odb PLACE_ODB=$out/bad_place.odb \
  openroad -no_init -exit scripts/check_floorplan.tcl > "$out/check.log" 2>&1
status=$?

grep -E "^FAIL" "$out/check.log"
if [ "$status" -ne 0 ] && grep -q "^FAIL  column" "$out/check.log" && grep -q "^FAIL  clock pin" "$out/check.log"; then
  echo "floorplan check caught both planted faults"
  exit 0
fi
echo "floorplan check missed a planted fault (exit $status)"
exit 1
