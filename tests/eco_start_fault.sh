#!/usr/bin/env bash
# =============================================================================
# eco_start_fault.sh : the start check must refuse a changed 1.0 start
# =============================================================================
set -uo pipefail

top_def=${1:-build/sf_top/6_final.def}
slice_def=${2:-build/sf_slice/6_final.def}
out=build/ci/eco_start_fault
mkdir -p "$out"

# One routed wire moved by one database unit stands for a start that the
# router made differently.
awk '!done && /^ *\+ ROUTED M2 \( [0-9]+ [0-9]+ \)/ { sub(/\( [0-9]+/, "( " $5 + 1); done = 1 } { print }' \
  "$top_def" > "$out/changed_top.def"
if cmp -s "$top_def" "$out/changed_top.def"; then
  echo "no routed M2 wire to change in $top_def"
  exit 1
fi

eco/check_start.sh "$out/changed_top.def" "$slice_def" > "$out/check.log" 2>&1
status=$?
cat "$out/check.log"
if [ "$status" -ne 0 ] && grep -q "^check_start: FAIL, the rebuilt 1.0 start matches no signed-off start" "$out/check.log"; then
  echo "start check refused the changed start"
  exit 0
fi
echo "start check took the changed start (exit $status)"
exit 1
