#!/usr/bin/env bash
# =============================================================================
# scan_shift_fault.sh : the scan shift check must fail on broken chains
# =============================================================================
set -uo pipefail

odb=${1:-build/sf_slice/6_final.odb}
level=$(dirname "$odb")
out=build/ownchecks/scan_shift_fault
mkdir -p "$out"

# Chain 2 is reported one flop short, so it is longer than its report.
ODB=$odb ORDER=$level/scan_order.txt BAD_ODB=$out/bad.odb \
  openroad -no_init -exit tests/cases/scan_shift_fault.tcl > "$out/plant.log" 2>&1 \
  || { tail -n 20 "$out/plant.log"; exit 1; }
awk 'NR > 1 && $1 == 2 { $2 -= 1; $3 -= 1; $4 = ($3 % 2) ? "odd" : "even" } { print }' \
  "$level/scan_chains.txt" > "$out/scan_chains.txt"

# The order loses the flop at position 100 of chain 3, which the netlist
# still shifts.
awk '!($1 == 3 && $2 == 100) { print }' "$level/scan_order.txt" > "$out/scan_order.txt"
dropped=$(awk '$1 == 3 && $2 == 100 { print $3 }' "$level/scan_order.txt")

CHAINS=$out/scan_chains.txt ORDER=$out/scan_order.txt OUT=$out/run \
  scripts/scan_shift.sh "$out/bad.odb" > "$out/check.log" 2>&1
status=$?
cat "$out/check.log"

if [ "$status" -ne 0 ] \
   && grep -q "^  chain 0 no chain" "$out/check.log" \
   && grep -q "^  chain 1 measures" "$out/check.log" \
   && grep -q "^  chain 2 measures" "$out/check.log" \
   && grep -qE "^3 .* pass$" "$out/check.log" \
   && grep -qF "position 101 follows 99" "$out/check.log" \
   && grep -qF "scan flop $dropped is in no chain" "$out/check.log"; then
  echo "scan shift check caught the cut, the short chain, the long chain and the gap in the order"
  exit 0
fi
echo "scan shift check missed a planted fault (exit $status)"
exit 1
