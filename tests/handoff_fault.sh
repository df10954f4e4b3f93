#!/usr/bin/env bash
# =============================================================================
# handoff_fault.sh : the hand-off check must fail on each planted fault
# =============================================================================
set -uo pipefail

handoff=$(realpath "${1:-build/handoff}")
scratch=${2:-build/handoff_fault}
check="${PYTHON:-python3} scripts/check_handoff.py"

if [ ! -f "$handoff/manifest.json" ]; then
  echo "no manifest in $handoff"
  exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch"
scratch=$(realpath "$scratch")

# One real copy of the views. Each fault gets a tree of links to it, and
# the faulty file replaces its link, so that no fault reaches the copy.
cp -r "$handoff" "$scratch/copy"

fault_tree() {
  rm -rf "$scratch/$1"
  cp -rs "$scratch/copy" "$scratch/$1"
  cp --remove-destination "$scratch/copy/manifest.json" "$scratch/$1/manifest.json"
}

view_of_kind() {
  ${PYTHON:-python3} -c 'import json, sys
views = json.load(open(sys.argv[1]))["views"]
print(next(name for name in sorted(views) if name.startswith(sys.argv[2] + "/")))' "$scratch/copy/manifest.json" "$1"
}

# -----------------------------------------------------------------------------
# Clean copy
# -----------------------------------------------------------------------------
# Without a pass here, a failure below would show nothing.
fault_tree clean
if ! $check "$scratch/clean/manifest.json" > "$scratch/clean.log" 2>&1; then
  tail -n 20 "$scratch/clean.log"
  echo "the check fails on the unchanged copy, so the faults prove nothing"
  exit 1
fi
echo "clean copy: $(tail -n 1 "$scratch/clean.log")"

caught=0
missed=0
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  $check "$@" > "$scratch/$name.log" 2>&1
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
# An empty Liberty view
view=$(view_of_kind lib)
fault_tree empty_view
rm -f "$scratch/empty_view/$view"
: > "$scratch/empty_view/$view"
expect_fail empty_view "^FAIL $view: empty" "$scratch/empty_view/manifest.json"

# A checksum of the GDS changed in the manifest
view=$(view_of_kind gds)
fault_tree changed_checksum
${PYTHON:-python3} - "$scratch/changed_checksum/manifest.json" "$view" <<'EOF'
import json, sys
path, view = sys.argv[1], sys.argv[2]
manifest = json.load(open(path))
digest = manifest["views"][view]["sha256"]
manifest["views"][view]["sha256"] = digest[:-1] + ("0" if digest[-1] != "0" else "1")
json.dump(manifest, open(path, "w"), indent=2)
EOF
expect_fail changed_checksum "^FAIL $view: checksum" "$scratch/changed_checksum/manifest.json"

# The slice database of another run: the same file with one more byte
slice_database=$(${PYTHON:-python3} -c 'import json, sys
print(json.load(open(sys.argv[1]))["sources"]["sf_slice"]["database"])' "$scratch/copy/manifest.json")
cp "$slice_database" "$scratch/other_run.odb"
printf '\0' >> "$scratch/other_run.odb"
expect_fail other_run_database "^FAIL sf_slice: database" \
  "$scratch/clean/manifest.json" --database "sf_slice=$scratch/other_run.odb"

# A slice GDS of another run, with the manifest rewritten to match it, so
# that only the sign-off report's record of the GDS tells
view=gds/sf_slice.gds
fault_tree other_run_view
rm -f "$scratch/other_run_view/$view"
cp "$scratch/copy/$view" "$scratch/other_run_view/$view"
printf '\0' >> "$scratch/other_run_view/$view"
${PYTHON:-python3} - "$scratch/other_run_view" "$view" <<'EOF'
import hashlib, json, os, sys
folder, view = sys.argv[1], sys.argv[2]
path = os.path.join(folder, "manifest.json")
manifest = json.load(open(path))
data = open(os.path.join(folder, view), "rb").read()
manifest["views"][view].update(bytes=len(data), sha256=hashlib.sha256(data).hexdigest())
json.dump(manifest, open(path, "w"), indent=2)
EOF
expect_fail other_run_view "^FAIL sf_slice: sign-off judged .*sf_slice/6_final.gds in another version" \
  "$scratch/other_run_view/manifest.json"

# A manifest whose sf_top run did not pass
fault_tree top_verdict
${PYTHON:-python3} - "$scratch/top_verdict/manifest.json" <<'EOF'
import json, sys
manifest = json.load(open(sys.argv[1]))
manifest["verdicts"]["sf_top"]["verdict"] = "FAIL"
json.dump(manifest, open(sys.argv[1], "w"), indent=2)
EOF
expect_fail top_verdict "^FAIL sf_top: SIGNOFF FAIL" "$scratch/top_verdict/manifest.json"

# A sf_top run that judged another database than the top's views were
# made from, as when the top is rebuilt after its run
fault_tree top_other_database
${PYTHON:-python3} - "$scratch/top_other_database/manifest.json" <<'EOF'
import json, sys
manifest = json.load(open(sys.argv[1]))
run = manifest["verdicts"]["sf_top"]
digest = run["judged_database_sha256"]
run["judged_database_sha256"] = digest[:-1] + ("0" if digest[-1] != "0" else "1")
json.dump(manifest, open(sys.argv[1], "w"), indent=2)
EOF
expect_fail top_other_database "^FAIL sf_top: views from sf_top, .* but that run judged" \
  "$scratch/top_other_database/manifest.json"

# A view that is named but gone
view=$(view_of_kind netlist)
fault_tree missing_view
rm -f "$scratch/missing_view/$view"
expect_fail missing_view "^FAIL $view: missing" "$scratch/missing_view/manifest.json"

# A manifest cut short, which can't be parsed
fault_tree cut_manifest
head -c 200 "$scratch/copy/manifest.json" > "$scratch/cut_manifest/manifest.json"
expect_fail cut_manifest "^FAIL manifest" "$scratch/cut_manifest/manifest.json"

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
