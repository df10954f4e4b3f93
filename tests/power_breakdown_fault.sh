#!/usr/bin/env bash
# =============================================================================
# power_breakdown_fault.sh : the power breakdown must fail on damaged inputs
# =============================================================================
set -uo pipefail

out=${1:?usage: $0 SIGNOFF_OUT [CONFIG]}
config=${2:-signoff/$(basename "$out").toml}
scratch=${SCRATCH:-build/ownchecks/power_breakdown_fault}
breakdown="python3 scripts/power_breakdown.py"
files=(report.json power/instances.tsv power/clocks.log activity/activity.tcl)

for file in "${files[@]}"; do
  if [ ! -f "$out/$file" ]; then
    echo "no $file in $out"
    exit 1
  fi
done
if [ ! -f "$config" ]; then
  echo "no configuration $config"
  exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch"

# Each case gets its own copy of the four files that the script reads.
copy_of() {
  local file
  for file in "${files[@]}"; do
    mkdir -p "$scratch/$1/$(dirname "$file")"
    cp "$out/$file" "$scratch/$1/$file"
  done
}

# -----------------------------------------------------------------------------
# Intact copy
# -----------------------------------------------------------------------------
# Without a pass here, a failure below would show nothing.
copy_of intact
if ! $breakdown "$scratch/intact" --config "$config" > "$scratch/intact.log" 2>&1; then
  tail -n 5 "$scratch/intact.log"
  echo "the breakdown fails on the intact copy, so the faults prove nothing"
  exit 1
fi
echo "intact copy: $(sed -n 1p "$scratch/intact.log")"

caught=0
missed=0
expect_fail() {
  local name=$1 pattern=$2
  $breakdown "$scratch/$name" --config "$config" > "$scratch/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$scratch/$name.log"; then
    echo "caught  $name: $(grep -m1 -- "$pattern" "$scratch/$name.log")"
    caught=$((caught + 1))
  else
    echo "MISSED  $name (exit $status)"
    tail -n 5 "$scratch/$name.log"
    missed=$((missed + 1))
  fi
}

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
# The switching column dropped
copy_of missing_column
cut -f 1-3,5- "$out/power/instances.tsv" > "$scratch/missing_column/power/instances.tsv"
expect_fail missing_column "no column switching_w"

# A power that is not a number, on the tenth instance
copy_of bad_number
awk -F '\t' -v OFS='\t' 'NR == 11 { $6 = "1.0e-9W" } { print }' \
  "$out/power/instances.tsv" > "$scratch/bad_number/power/instances.tsv"
expect_fail bad_number "line 11: '1.0e-9W' is not a number"

# A row cut short
copy_of short_row
awk -F '\t' -v OFS='\t' 'NR == 12 { NF = 4 } { print }' \
  "$out/power/instances.tsv" > "$scratch/short_row/power/instances.tsv"
expect_fail short_row "line 12: 4 fields"

# The most powerful instance at twice its power, so that the rows no longer
# add up to the report's figures.
copy_of scaled_instance
sort -t $'\t' -k 6,6 -g -r <(tail -n +2 "$out/power/instances.tsv") | head -n 1 | cut -f 1 > "$scratch/scaled_instance/name"
awk -F '\t' -v OFS='\t' 'NR == FNR { name = $1; next }
  FNR > 1 && $1 == name { $3 *= 2; $4 *= 2; $5 *= 2; $6 *= 2 } { print }' \
  "$scratch/scaled_instance/name" "$out/power/instances.tsv" > "$scratch/scaled_instance/power/instances.tsv"
expect_fail scaled_instance "totals don't add up"

# An activity line that is not the check's form
copy_of bad_activity
sed '5s/{\([^ ]*\) /{\1, /' "$out/activity/activity.tcl" > "$scratch/bad_activity/activity/activity.tcl"
expect_fail bad_activity "activity.tcl line 5: can't read"

# The timer's groups missing
copy_of missing_groups
rm "$scratch/missing_groups/power/clocks.log"
expect_fail missing_groups "clocks.log: no such file"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
