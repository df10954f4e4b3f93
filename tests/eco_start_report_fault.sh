#!/usr/bin/env bash
# =============================================================================
# eco_start_report_fault.sh : the start check must take a new start only
# from sign-off reports of this build that passed it under the release bars
# =============================================================================
# Self-contained: small stand-in DEF and database files, and reports with
# the fields that eco/check_start.sh reads. The first case must pass (a
# new start that both levels' runs passed), the recorded case must name
# its run, and every faulty report must make the check fail.
set -uo pipefail

out=${OUT:-build/ci/eco_start_report_fault}
rm -rf "$out"
mkdir -p "$out"

for level in sf_top sf_slice; do
  mkdir -p "$out/build/$level"
  echo "$level def" > "$out/build/$level/6_final.def"
  echo "$level odb" > "$out/build/$level/6_final.odb"
done
top_odb_sum=$(sha256sum "$out/build/sf_top/6_final.odb" | cut -d' ' -f1)
slice_odb_sum=$(sha256sum "$out/build/sf_slice/6_final.odb" | cut -d' ' -f1)
top_def_sum=$(sha256sum "$out/build/sf_top/6_final.def" | cut -d' ' -f1)
slice_def_sum=$(sha256sum "$out/build/sf_slice/6_final.def" | cut -d' ' -f1)
printf '# top slice run\n%s  %s  r0\n' "$(printf 'a%.0s' {1..64})" "$slice_def_sum" > "$out/starts.txt"

# report LEVEL VERDICT RELEASE NOT_RUN DIGEST [FOLDER]
report() {
  local folder=${6:-$out/signoff}
  mkdir -p "$folder/$1"
  cat > "$folder/$1/report.json" <<EOF
{"name": "$1", "verdict": "$2", "release": $3, "not_run": $4,
 "inputs": {"build/$1/6_final.odb": "$5", "constraints/$1_func.sdc": "0"}}
EOF
}

good_reports() {
  rm -rf "$out/signoff"
  report sf_slice PASS true '[]' "$slice_odb_sum"
  report sf_top   PASS true '[]' "$top_odb_sum"
}

failures=0
cases=0
# expect NAME pass|fail PATTERN [SIGNOFF_DIR] [STARTS]
expect() {
  local name=$1 want=$2 pattern=$3 folder=${4-$out/signoff} starts=${5:-$out/starts.txt} status
  cases=$((cases + 1))
  eco/check_start.sh "$out/build/sf_top/6_final.def" "$out/build/sf_slice/6_final.def" \
    "$starts" "$folder" "$out/entry.txt" > "$out/$name.log" 2>&1
  status=$?
  if { [ "$want" = pass ] && [ "$status" -eq 0 ]; } || { [ "$want" = fail ] && [ "$status" -ne 0 ]; }; then
    if grep -q "$pattern" "$out/$name.log"; then
      echo "ok    $name: exit $status"
      return
    fi
  fi
  echo "WRONG $name: exit $status, expected $want with '$pattern'"
  sed 's/^/      /' "$out/$name.log"
  failures=$((failures + 1))
}

good_reports
expect new_start_signed_off pass "^check_start: PASS, a start that this build signed off"
cases=$((cases + 1))
if [ "$(cat "$out/entry.txt" 2>/dev/null)" = "$top_def_sum  $slice_def_sum  RUN" ]; then
  echo "ok    new_start_entry: the start's line for eco/starts.txt was written"
else
  echo "WRONG new_start_entry: $(cat "$out/entry.txt" 2>/dev/null || echo missing)"
  failures=$((failures + 1))
fi

printf '%s  %s  r9\n' "$top_def_sum" "$slice_def_sum" > "$out/starts_recorded.txt"
expect recorded_start pass "^check_start: PASS, the start of release run r9$" "" "$out/starts_recorded.txt"

expect no_signoff_folder fail "^check_start: FAIL, .*no sign-off folder was given" ""

good_reports; report sf_top FAIL true '[]' "$top_odb_sum"
expect top_failed fail "sf_top: .*verdict FAIL"

good_reports; report sf_top OPEN true '[]' "$top_odb_sum"
expect top_open fail "sf_top: .*verdict OPEN"

good_reports; report sf_slice PASS false '[]' "$slice_odb_sum"
expect slice_not_release fail "sf_slice: .*not run under the release bars"

good_reports; report sf_top PASS true '["drc"]' "$top_odb_sum"
expect top_checks_left_out fail "sf_top: .*checks left out: drc"

good_reports; report sf_top PASS true '[]' "$slice_odb_sum"
expect top_other_database fail "sf_top: .*judged $slice_odb_sum"

good_reports; rm "$out/signoff/sf_slice/report.json"
expect slice_report_missing fail "sf_slice: can't read"

good_reports; echo "{" > "$out/signoff/sf_top/report.json"
expect top_report_unreadable fail "sf_top: can't read"

good_reports; sed -i 's/"verdict": "PASS", //' "$out/signoff/sf_top/report.json"
expect top_verdict_missing fail "sf_top: can't read"

good_reports; rm "$out/build/sf_top/6_final.odb"
expect top_database_missing fail "sf_top: can't read"

if [ "$failures" -eq 0 ]; then
  echo "eco_start_report_fault: PASS, $cases cases as expected"
  exit 0
fi
echo "eco_start_report_fault: FAIL, $failures of $cases cases not as expected"
exit 1
