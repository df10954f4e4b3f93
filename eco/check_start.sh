#!/usr/bin/env bash
# =============================================================================
# check_start.sh : the rebuilt 1.0 start against signed-off starts
# =============================================================================
# The ECO is only made on a 1.0 layout that a release run signed off. The
# top's detailed routing has come out two ways on different machines, so a
# rebuild can differ from every recorded start; the ECO then stops.
set -euo pipefail

top_def=$1
slice_def=$2
starts=${3:-eco/starts.txt}

for file in "$top_def" "$slice_def" "$starts"; do
  [ -f "$file" ] || { echo "check_start: FAIL, missing $file"; exit 1; }
done

top_sum=$(sha256sum "$top_def" | cut -d' ' -f1)
slice_sum=$(sha256sum "$slice_def" | cut -d' ' -f1)
echo "sf_top   $top_sum"
echo "sf_slice $slice_sum"

run=$(awk -v top="$top_sum" -v slice="$slice_sum" \
  '!/^#/ && NF >= 3 && $1 == top && $2 == slice { print $3; exit }' "$starts")
if [ -z "$run" ]; then
  echo "check_start: FAIL, the rebuilt 1.0 start matches no signed-off start in $starts"
  exit 1
fi
echo "check_start: PASS, the start of release run $run"
