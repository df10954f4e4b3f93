#!/usr/bin/env bash
# =============================================================================
# route_eco.sh : changed nets routed until the rule check is clean
# =============================================================================
# Routes the nets whose pins changed (eco/route_changed.tcl) and checks the
# rules around them (eco/spacing_check.tcl). The scratch router keeps no
# corner spacing to held wires, so the corner markers that the check finds
# between a routed line end and a held one are cleared by lengthening the
# routed end along its track (eco/corner_patch.tcl), and the check runs
# again. The scratch router also cannot move a held wire that blocks a
# pin, so every further round starts from the last database and routes
# again only the nets that a marker left after the patches names, the held
# one among them, for at most eight rounds. The stage passes only when the
# rule check finds no marker on a routed net. eco_routed_nets.txt lists
# every net that any round routed.
set -euo pipefail

eco=$1
work=$eco/route_work
rm -rf "$work"
mkdir -p "$work"
cp "$eco/eco_route_nets.txt" "$work/nets_1.txt"
cp "$eco/eco_route_nets.txt" "$work/routed_all.txt"
cp "$eco/5_1_insert.odb" "$work/start_1.odb"

check() {
  ECO_DB=$eco/5_2_route.odb ECO_NETS=$work/routed_all.txt \
    ECO_MARKERS=$work/markers_$1.rpt ECO_NEIGHBOURS=$work/neighbours_$1.txt \
    ECO_MARKED=$work/marked_$1.txt \
    openroad -no_init -exit eco/spacing_check.tcl
}

for round in 1 2 3 4 5 6 7 8; do
  echo "route_eco: round $round, $(grep -c . "$work/nets_$round.txt") nets"
  ECO_DB=$work/start_$round.odb ECO_NETS=$work/nets_$round.txt ECO_ROUND_MARKERS=1 \
    ECO_ODB_OUT=$eco/5_2_route.odb ECO_DEF_OUT=$eco/5_2_route.def ECO_WORK=$work/round_$round \
    openroad -no_init -exit eco/route_changed.tcl
  check "$round"
  if grep -q "Corner Spacing" "$work/markers_$round.rpt"; then
    ECO_DB=$eco/5_2_route.odb ECO_NETS=$work/routed_all.txt ECO_MARKERS=$work/markers_$round.rpt \
      ECO_ODB_OUT=$work/patched_$round.odb ECO_DEF_OUT=$eco/5_2_route.def openroad -no_init -exit eco/corner_patch.tcl
    cp "$work/patched_$round.odb" "$eco/5_2_route.odb"
    check "${round}p"
    cp "$work/marked_${round}p.txt" "$work/marked_$round.txt"
  fi
  if [ ! -s "$work/marked_$round.txt" ]; then
    cp "$work/routed_all.txt" "$eco/eco_routed_nets.txt"
    added=$(comm -13 <(sort "$eco/eco_route_nets.txt") <(sort "$eco/eco_routed_nets.txt") | grep -c . || true)
    echo "route_eco: PASS in round $round, $(grep -c . "$eco/eco_routed_nets.txt") nets routed, $added of them held nets beside new wires"
    exit 0
  fi
  cp "$eco/5_2_route.odb" "$work/start_$((round + 1)).odb"
  cp "$work/marked_$round.txt" "$work/nets_$((round + 1)).txt"
  sort -u "$work/routed_all.txt" "$work/marked_$round.txt" -o "$work/routed_all.txt"
done
echo "route_eco: FAIL, markers on routed nets after eight rounds (see $work/markers_8.rpt)"
exit 1
