#!/usr/bin/env bash
# =============================================================================
# ci.sh : the checks that run on every landing
# =============================================================================
set -uo pipefail

out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    tail -n 25 "$out/$name.log"
  fi
  grep -E "^(PASS|FAIL|OPEN|SIGNOFF|figures)" "$out/$name.log" || true
}

# Sign-off of the sources: lock, design, bench, coverage and mutants
step top_function   signoff run signoff/sf_top.toml   --only lock,design,bench,coverage,mutants --out "$out/sf_top_function"   -j "${THREADS:-8}"
step slice_function signoff run signoff/sf_slice.toml --only lock,design,bench,coverage,mutants --out "$out/sf_slice_function" -j "${THREADS:-8}"

# Slice flow through placement, then its floorplan and scan targets
step slice_place     make slice_place THREADS="${THREADS:-8}"
step slice_floorplan make check_floorplan
step floorplan_fault tests/floorplan_fault.sh

# Constraints and taps of each level
step top_synth   make top_synth THREADS="${THREADS:-8}"
step slice_early signoff run signoff/sf_slice.toml --early build/sf_slice/4_place.odb --out "$out/sf_slice_early" -j "${THREADS:-8}"
step top_early   signoff run signoff/sf_top.toml   --early build/sf_top/1_synth.v     --out "$out/sf_top_early"   -j "${THREADS:-8}"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
