#!/usr/bin/env bash
# =============================================================================
# check_start.sh : the rebuilt 1.0 start against signed-off starts
# =============================================================================
# The ECO is only made on a 1.0 layout that a release run signed off. The
# top's clock-tree stage does not repeat itself from run to run, so a
# rebuild can differ from every start in eco/starts.txt. Such a start is
# taken only when the sign-off runs of this build folder judged it: the
# reports of sf_slice and sf_top (SIGNOFF_DIR/LEVEL/report.json) say PASS
# under the release bars with no check left out, and name as judged the
# final databases that lie beside the two DEFs. Otherwise the ECO stops.
#
# usage: check_start.sh TOP_DEF SLICE_DEF [STARTS [SIGNOFF_DIR [ENTRY]]]
# ENTRY receives the start's line for eco/starts.txt when it is new.
set -euo pipefail

top_def=$1
slice_def=$2
starts=${3:-eco/starts.txt}
signoff_dir=${4:-}
entry=${5:-}

for file in "$top_def" "$slice_def" "$starts"; do
  [ -f "$file" ] || { echo "check_start: FAIL, missing $file"; exit 1; }
done

top_sum=$(sha256sum "$top_def" | cut -d' ' -f1)
slice_sum=$(sha256sum "$slice_def" | cut -d' ' -f1)
echo "sf_top   $top_sum"
echo "sf_slice $slice_sum"
[ -z "$entry" ] || rm -f "$entry"

run=$(awk -v top="$top_sum" -v slice="$slice_sum" \
  '!/^#/ && NF >= 3 && $1 == top && $2 == slice { print $3; exit }' "$starts")
if [ -n "$run" ]; then
  echo "check_start: PASS, the start of release run $run"
  exit 0
fi
echo "check_start: the rebuilt 1.0 start matches no signed-off start in $starts"

if [ -z "$signoff_dir" ]; then
  echo "check_start: FAIL, the rebuilt 1.0 start matches no signed-off start in $starts, and no sign-off folder was given"
  exit 1
fi

# A start that this build signed off: both levels' reports are read whole,
# and anything missing or unread fails.
if ! ${PYTHON:-python3} - "$signoff_dir" "$(dirname "$top_def")/6_final.odb" \
     "$(dirname "$slice_def")/6_final.odb" <<'EOF'
import hashlib
import json
import sys
from pathlib import Path

signoff_dir, top_odb, slice_odb = sys.argv[1:4]
ok = True
for level, odb in (("sf_slice", slice_odb), ("sf_top", top_odb)):
    path = Path(signoff_dir) / level / "report.json"
    try:
        report = json.loads(path.read_text())
        verdict, release, not_run = report["verdict"], report["release"], report["not_run"]
        judged = [digest for name, digest in report["inputs"].items()
                  if name.endswith("/6_final.odb") and Path(name).parent.name == level]
        digest = hashlib.sha256(Path(odb).read_bytes()).hexdigest()
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"check_start: {level}: can't read {path} or {odb}: {error}")
        ok = False
        continue
    problems = []
    if verdict != "PASS":
        problems.append(f"verdict {verdict}")
    if release is not True:
        problems.append("not run under the release bars")
    if not_run:
        problems.append(f"checks left out: {', '.join(map(str, not_run))}")
    if judged != [digest]:
        problems.append(f"judged {', '.join(judged) or 'no final database'}, not {odb} ({digest})")
    if problems:
        print(f"check_start: {level}: {path}: " + "; ".join(problems))
        ok = False
    else:
        print(f"check_start: {level}: SIGNOFF PASS under the release bars of {odb} ({digest})")
sys.exit(0 if ok else 1)
EOF
then
  echo "check_start: FAIL, the rebuilt 1.0 start matches no signed-off start in $starts, and the sign-off runs in $signoff_dir did not pass it under the release bars"
  exit 1
fi

if [ -n "$entry" ]; then
  printf '%s  %s  %s\n' "$top_sum" "$slice_sum" RUN > "$entry"
fi
echo "check_start: PASS, a start that this build signed off, not yet in $starts"
