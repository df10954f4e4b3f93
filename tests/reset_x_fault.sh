#!/usr/bin/env bash
# =============================================================================
# reset_x_fault.sh : the reset check must fail on an output never reset
# =============================================================================
set -uo pipefail

out=build/ownchecks/reset_x_fault
mkdir -p "$out"

OUT=$out scripts/reset_x.sh tests/cases/reset_x_unreset.v > "$out/check.log" 2>&1
status=$?
cat "$out/check.log"

if [ "$status" -ne 0 ] && grep -q "^X on n_gnt_valid" "$out/check.log" \
   && [ "$(grep -c '^X on' "$out/check.log")" -eq 1 ]; then
  echo "reset check caught the output register without reset"
  exit 0
fi
echo "reset check missed the planted fault (exit $status)"
exit 1
