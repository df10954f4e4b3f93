#!/usr/bin/env bash
# =============================================================================
# eco_route.sh : changed nets routed in rounds, every other wire held
# =============================================================================
# The scratch router keeps no corner spacing to held wires, so a routed
# line end that the rule check finds corner to corner with another end is
# lengthened along its track, and the check runs again. The router also
# cannot move a held wire that blocks a pin, so every further round starts
# from the last round's database and routes again only the nets that a
# marker left after the patches names, a held one among them.
set -euo pipefail

level=$1
scripts=$(dirname "$0")
nets=$level/eco_changed_nets.txt
work=$level/eco_route
rounds=8

fail() {
  echo "eco_route: FAIL, $*"
  exit 1
}

count() {
  grep -c . "$1" || true
}

rm -rf "$work"
mkdir -p "$work"
rm -f "$level/eco_routed_nets.txt"
[ -f "$nets" ] || fail "no list of changed nets ($nets)"

# -----------------------------------------------------------------------------
# No changed net
# -----------------------------------------------------------------------------
# The ECO session then wrote 5_eco.odb itself, with the routed wires as
# they stood.
if [ "$(count "$nets")" -eq 0 ]; then
  [ -f "$level/5_eco.odb" ] || fail "no net changed and no 5_eco.odb"
  : > "$level/eco_routed_nets.txt"
  echo "eco_route: no net changed, the routed wires stand"
  exit 0
fi
[ -f "$level/5_eco_repair.odb" ] || fail "no repaired database ($level/5_eco_repair.odb)"

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------
check() {
  ECO_DB=$2 ECO_NETS=$work/routed_all.txt ECO_MARKERS=$work/markers_$1.rpt ECO_MARKED=$work/marked_$1.txt \
    openroad -no_init -exit "$scripts/eco_spacing_check.tcl"
}

grep . "$nets" > "$work/nets_1.txt"
cp "$work/nets_1.txt" "$work/routed_all.txt"
cp "$level/5_eco_repair.odb" "$work/start_1.odb"

for round in $(seq 1 $rounds); do
  echo "eco_route: round $round, $(count "$work/nets_$round.txt") nets"
  ECO_DB=$work/start_$round.odb ECO_NETS=$work/nets_$round.txt ECO_ODB_OUT=$work/routed_$round.odb \
    ECO_WORK=$work/round_$round ECO_ROUTER_MARKED=$work/router_marked_$round.txt \
    openroad -no_init -exit "$scripts/eco_route_nets.tcl"
  current=$work/routed_$round.odb

  check "$round" "$current"
  if grep -q "^violation type: Corner Spacing" "$work/markers_$round.rpt"; then
    ECO_DB=$current ECO_NETS=$work/routed_all.txt ECO_MARKERS=$work/markers_$round.rpt \
      ECO_ODB_OUT=$work/patched_$round.odb openroad -no_init -exit "$scripts/eco_corner_patch.tcl"
    current=$work/patched_$round.odb
    check "${round}p" "$current"
    cp "$work/marked_${round}p.txt" "$work/marked_$round.txt"
  fi

  # Nets of the markers left, the router's among them
  sort -u "$work/marked_$round.txt" "$work/router_marked_$round.txt" | grep . > "$work/next_$round.txt" || true
  router_markers=$(grep -c "violation type" "$work/round_$round/route_drc.rpt" || true)
  if [ "$(count "$work/next_$round.txt")" -eq 0 ]; then
    [ "$router_markers" -eq 0 ] || fail "$router_markers router markers of round $round name no regular net"
    ECO_DB=$current ECO_SIGNATURES=$work/signatures_final.txt ECO_BEFORE=$work/round_1/signatures_before.txt \
      ECO_NETS=$work/routed_all.txt openroad -no_init -exit "$scripts/wire_signatures.tcl"
    cp "$current" "$level/5_eco.odb"
    cp "$work/routed_all.txt" "$level/eco_routed_nets.txt"
    added=$(comm -13 <(sort "$nets") <(sort "$level/eco_routed_nets.txt") | grep -c . || true)
    echo "eco_route: PASS in round $round, $(count "$level/eco_routed_nets.txt") nets routed, $added of them held nets beside new wires"
    exit 0
  fi
  cp "$current" "$work/start_$((round + 1)).odb"
  cp "$work/next_$round.txt" "$work/nets_$((round + 1)).txt"
  sort -u "$work/routed_all.txt" "$work/next_$round.txt" -o "$work/routed_all.txt"
done
fail "markers on routed nets after $rounds rounds (see $work/markers_$rounds.rpt and $work/round_$rounds/route_drc.rpt)"
