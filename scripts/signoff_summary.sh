#!/usr/bin/env bash
# =============================================================================
# signoff_summary.sh : sign-off runs, own checks and their summary
# =============================================================================
set -uo pipefail

usage="usage: $0 run | level sf_slice|sf_top | checks | summary | report [FOLDER]"
build=${BUILD:-build}

runs=(sf_slice sf_top)
checks=(check_floorplan check_floorplan_top scan_shift_slice scan_shift_top reset_x slvt_share clock_flat
        flat_timing_func_SS flat_timing_func_FF flat_timing_shift_SS flat_timing_shift_FF)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# Each command's output goes to NAME.log and its exit status to NAME.rc.
# A failed or open run does not stop the checks after it, and the verdict
# is only drawn in the summary. make signoff runs each level's sign-off run
# as soon as the level is built, and the own checks once both are, so
# that with make -j the slice's run goes on while the top is built.
run_level() {
  local folder=$1
  local name=$2

  mkdir -p "$folder"
  rm -f "$folder/$name.log" "$folder/$name.rc"
  echo "== signoff $name"
  # SIGNOFF_FLAGS adds flags to each level's run: --release for the release run.
  # shellcheck disable=SC2086
  signoff run "signoff/$name.toml" --out "$folder/$name" -j "${THREADS:-8}" ${SIGNOFF_FLAGS:-} > "$folder/$name.log" 2>&1
  echo $? > "$folder/$name.rc"
  echo "   $(judge_run "$name" "$folder" | tr '\t' ' ')"
}

run_checks() {
  local folder=$1
  shift
  local list=("$@")
  local name

  mkdir -p "$folder/own"
  for name in "${list[@]}"; do
    rm -f "$folder/own/$name.log" "$folder/own/$name.rc"
  done
  for name in "${list[@]}"; do
    echo "== $name"
    make --no-print-directory "$name" > "$folder/own/$name.log" 2>&1
    echo $? > "$folder/own/$name.rc"
    echo "   $(judge_check "$name" "$folder/own" | tr '\t' ' ')"
  done
}

# -----------------------------------------------------------------------------
# Reading a log
# -----------------------------------------------------------------------------
# Each judge prints "RESULT<tab>figure". A check passes only with exit
# status 0, its own pass line and a figure that could be read. Anything
# else, a missing log included, is a failure.
exit_status() {
  local file=$1
  if [ -f "$file" ] && [[ $(< "$file") =~ ^[0-9]+$ ]]; then
    cat "$file"
  else
    echo none
  fi
}

# Colour codes are dropped in case a tool writes them into a log
last_line() {
  sed 's/\x1b\[[0-9;]*m//g' "$1" | grep -v '^[[:space:]]*$' | tail -n 1
}

# Sign-off run: the last line is its verdict
judge_run() {
  local name=$1
  local folder=$2
  local log=$folder/$name.log
  local status
  local verdict

  if [ ! -f "$log" ]; then
    printf 'FAIL\tno log %s\n' "$log"
    return
  fi
  status=$(exit_status "$folder/$name.rc")
  verdict=$(last_line "$log")
  if ! [[ $verdict =~ ^SIGNOFF\ (PASS|OPEN|FAIL|PARTIAL|ERROR)([[:space:]](.*))?$ ]]; then
    printf 'FAIL\tno verdict line, exit status %s\n' "$status"
    return
  fi
  local word=${BASH_REMATCH[1]}
  local detail=${BASH_REMATCH[3]}
  detail=${detail#*: }
  detail=${detail%%; not applicable*}
  if [ "$word" = PASS ] && [ "$status" != 0 ]; then
    printf 'FAIL\tSIGNOFF PASS with exit status %s\n' "$status"
  else
    printf 'SIGNOFF %s\t%s\n' "$word" "$detail"
  fi
}

# Own check: exit status, pass line and key figure
judge_check() {
  local name=$1
  local folder=$2
  local log=$folder/$name.log
  local status
  local figure=""
  local passes=0
  local wanted=1
  local tool=""

  if [ ! -f "$log" ]; then
    printf 'FAIL\tno log %s\n' "$log"
    return
  fi
  status=$(exit_status "$folder/$name.rc")

  case $name in
    check_floorplan*)
      tool=check_floorplan
      figure=$(awk '
        /^PASS  / { good++ }
        /^FAIL  / { bad++ }
        END { if (good + bad) printf "%d of %d rules", good, good + bad }' "$log")
      passes=$(grep -c '^0 rules failed$' "$log")
      ;;
    scan_shift_*)
      tool=scan_shift
      figure=$(awk '
        /^[0-9]+ +[^ ]+ +[^ ]+ +[^ ]+ +[^ ]+ +(pass|FAIL)$/ { chains++; if ($6 == "pass") good++ }
        END { if (chains) printf "%d of %d chains", good, chains }' "$log")
      passes=$(grep -c '^scan_shift: PASS$' "$log")
      ;;
    reset_x*)
      tool=reset_x
      figure=$(sed -n -E 's/^RESET X (PASS|FAIL): //p' "$log" | tail -n 1)
      passes=$(grep -c '^reset_x: PASS$' "$log")
      ;;
    slvt_share*)
      tool=slvt_share
      # Two sessions: the slice alone, then the top with the whole block
      figure=$(awk '
        /^[^ ]+ +[^ ]+ +[0-9]+ +[0-9]+ +[0-9.]+%$/ {
          if (!($1 in share) && $1 != "whole")
            order[++count] = $1
          share[$1] = $5
        }
        END {
          if (!("whole" in share))
            exit
          for (i = 1; i <= count; i++)
            printf "%s %s, ", order[i], share[order[i]]
          printf "whole %s", share["whole"]
        }' "$log")
      passes=$(grep -c '^slvt_share: PASS, limit [0-9.]*%$' "$log")
      wanted=2
      ;;
    clock_flat*)
      tool=clock_report
      figure=$(awk '
        /^(insertion|skew) +[0-9.]+ +[0-9.]+$/ { value[$1] = $2; limit[$1] = $3 }
        END {
          if (("insertion" in value) && ("skew" in value))
            printf "insertion %s ps (limit %s), skew %s ps (limit %s)", value["insertion"], limit["insertion"], value["skew"], limit["skew"]
        }' "$log")
      passes=$(grep -c '^clock_report: PASS$' "$log")
      ;;
    flat_timing_*)
      local corner=${name##*_}
      tool=flat_timing
      figure=$(awk -v corner="$corner" '
        /^check +worst_slack +violations +crossing$/ { table = 1; next }
        table && /^(setup|hold) +(-?[0-9.]+|none) +[0-9]+ +[0-9]+$/ {
          slack = ($2 ~ /^[0-9]/) ? "+" $2 " ps" : ($2 == "none" ? "none" : $2 " ps")
          text = text sprintf("%s%s %s", (text == "" ? "" : ", "), $1, slack)
          if ($3 > 0)
            text = text sprintf(" (%d endpoints)", $3)
          rows++
          next
        }
        table { table = 0 }
        END { if (rows == (corner == "SS" ? 2 : 1)) print text }' "$log")
      passes=$(grep -c '^flat_timing: PASS$' "$log")
      ;;
    *)
      printf 'FAIL\tno reading for %s\n' "$name"
      return
      ;;
  esac

  if [ "$status" = 0 ] && [ "$passes" -eq "$wanted" ] && [ -n "$figure" ]; then
    printf 'PASS\t%s\n' "$figure"
    return
  fi

  # Failure, with the figure and the first reason given
  local reason
  if [ "$status" = none ]; then
    reason="no exit status"
  elif [ "$status" = 0 ] && [ "$passes" -eq "$wanted" ]; then
    reason="no figure in the log"
  elif [ "$status" = 0 ]; then
    reason="exit status 0 without its pass line"
  else
    reason=$(awk -v tool="$tool" '
      index($0, tool ": FAIL, ") == 1 { stop = substr($0, length(tool) + 9) }
      $0 == tool ": FAIL" && first != "" { problem = first }
      /^  [^ ]/ { if (first == "") { first = $0; sub(/^  /, "", first) } next }
      { first = "" }
      END { print (stop != "" ? stop : problem) }' "$log")
    if [ -z "$reason" ]; then
      reason="exit status $status, last line: $(last_line "$log" | cut -c1-80)"
    fi
  fi
  printf 'FAIL\t%s\n' "${figure:+$figure, }$reason"
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
summary() {
  local folder=$1
  local name
  local result
  local figure
  local failed=()

  echo
  echo "Sign-off summary ($folder)"
  printf '%-22s %-14s %s\n' check result figure
  for name in "${runs[@]}"; do
    IFS=$'\t' read -r result figure < <(judge_run "$name" "$folder")
    printf '%-22s %-14s %s\n' "signoff $name" "$result" "$figure"
    [ "$result" = "SIGNOFF PASS" ] || failed+=("signoff $name")
  done
  for name in "${checks[@]}"; do
    IFS=$'\t' read -r result figure < <(judge_check "$name" "$folder/own")
    printf '%-22s %-14s %s\n' "$name" "$result" "$figure"
    [ "$result" = PASS ] || failed+=("$name")
  done

  local total=$((${#runs[@]} + ${#checks[@]}))
  if [ ${#failed[@]} -eq 0 ]; then
    echo "verdict: PASS, $total of $total passed"
    return 0
  fi
  local list
  list=$(printf ', %s' "${failed[@]}")
  echo "verdict: FAIL, $((total - ${#failed[@]})) of $total passed, not passed: ${list#, }"
  return 1
}

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
case ${1:-} in
  run)
    for name in "${runs[@]}"; do
      run_level "$build/signoff" "$name"
    done
    run_checks "$build/signoff" "${checks[@]}"
    summary "$build/signoff" | tee "$build/signoff/summary.txt"
    ;;
  level)
    [[ " ${runs[*]} " == *" ${2:-} "* ]] || { echo "$usage" >&2; exit 2; }
    run_level "$build/signoff" "$2"
    ;;
  checks)
    run_checks "$build/signoff" "${checks[@]}"
    ;;
  summary)
    summary "$build/signoff" | tee "$build/signoff/summary.txt"
    ;;
  report)
    summary "${2:-$build/signoff}"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac
