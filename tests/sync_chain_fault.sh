#!/usr/bin/env bash
# =============================================================================
# sync_chain_fault.sh : the top scan rule must catch a chained synchronizer
# =============================================================================
set -uo pipefail

top=${1:-build/sf_top}
out=build/ci/sync_chain_fault
mkdir -p "$out"

PLACE_ODB=$top/4_place.odb BAD_ODB=$out/bad_place.odb \
  openroad -no_init -exit tests/cases/sync_chain_fault.tcl > "$out/plant.log" 2>&1 \
  || { tail -n 20 "$out/plant.log"; exit 1; }

LEVEL=sf_top FLOORPLAN_ODB=$top/2_floorplan.odb PLACE_ODB=$out/bad_place.odb \
  openroad -no_init -exit scripts/check_floorplan.tcl > "$out/check.log" 2>&1
status=$?

grep -E "^FAIL" "$out/check.log"
if [ "$status" -ne 0 ] && grep -q "^FAIL  synchronizers_unscanned .* 1 in a chain" "$out/check.log"; then
  echo "floorplan check caught the chained synchronizer"
  exit 0
fi
echo "floorplan check missed the chained synchronizer (exit $status)"
exit 1
