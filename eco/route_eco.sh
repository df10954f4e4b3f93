#!/usr/bin/env bash
# =============================================================================
# route_eco.sh : changed nets routed until the rule check is clean
# =============================================================================
# Routes the nets whose pins changed (eco/route_changed.tcl) and checks the
# rules around them (eco/spacing_check.tcl). The scratch router keeps no
# corner spacing to held wires and cannot move a held wire that blocks a
# pin, so a held net that a marker on a routed net names is routed too in
# the next round, from the unrouted database, for at most six rounds. The
# rule check reads the router's own markers as well, and the stage passes
# only when it finds none. The last list is what was routed.
set -euo pipefail

eco=$1
work=$eco/route_work
mkdir -p "$work"
cp "$eco/eco_route_nets.txt" "$work/nets_1.txt"

for round in 1 2 3 4 5 6; do
  echo "route_eco: round $round, $(grep -c . "$work/nets_$round.txt") nets"
  ECO_DB=$eco/5_1_insert.odb ECO_NETS=$work/nets_$round.txt ECO_ROUND_MARKERS=1 \
    ECO_ODB_OUT=$eco/5_2_route.odb ECO_DEF_OUT=$eco/5_2_route.def ECO_WORK=$work/round_$round \
    openroad -no_init -exit eco/route_changed.tcl
  ECO_DB=$eco/5_2_route.odb ECO_NETS=$work/nets_$round.txt \
    ECO_MARKERS=$work/markers_$round.rpt ECO_NEIGHBOURS=$work/neighbours_$round.txt \
    openroad -no_init -exit eco/spacing_check.tcl
  if [ ! -s "$work/neighbours_$round.txt" ]; then
    cp "$work/nets_$round.txt" "$eco/eco_routed_nets.txt"
    added=$(comm -13 <(sort "$eco/eco_route_nets.txt") <(sort "$eco/eco_routed_nets.txt") | grep -c . || true)
    echo "route_eco: PASS in round $round, $(grep -c . "$eco/eco_routed_nets.txt") nets routed, $added of them held nets beside new wires"
    exit 0
  fi
  sort -u "$work/nets_$round.txt" "$work/neighbours_$round.txt" > "$work/nets_$((round + 1)).txt"
done
echo "route_eco: FAIL, markers on routed nets after six rounds (see $work/markers_6.rpt)"
exit 1
