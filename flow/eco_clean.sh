#!/usr/bin/env bash
# ============================================================================
# eco_clean.sh : last rounds after the second repair round, to 6_route.odb
# ============================================================================
# Usage: flow/eco_clean.sh INPUT ROUNDS
#
# While the report INPUT_drc.rpt names markers (the router's, and those of
# the rule check around the nets that the round laid), or the route's own
# timing after extraction (its log's FLW-0097 line) shows loads over the
# slew limit or hold under 0 ps, an ECO round without repair lays again the
# nets at the markers, both of a pair, and applies the edits of
# ECO_CLEAN_EDITS (flow/load_split.tcl, flow/hold_mend.tcl), at most ROUNDS
# times (flow/eco.tcl, flow/eco_route.sh). When that timing shows setup
# under 0 ps, the round also repairs setup by sizing (flow/setup_mend.tcl,
# after the edits of ECO_HOLD_EDITS, which hold the ECO revision's clock
# tree), on the extraction of the round's input: run F20's ECO revision read
# +15.1 ps on the estimates of its repair round and -20.6 ps after their
# route, at a net of 93 um that the repair had resized both ends of. Each round after the first also
# names the report of the round before's input (ECO_PREVIOUS_DRC, empty in
# the first), from
# which flow/eco.tcl takes partners with ECO_MARKER_CARRY at 1. Before the
# rounds end, the rule check covers the whole die of the last database. The
# last database becomes 6_route.odb, with its parasitics and its report. What is left after ROUNDS
# rounds stands for sign-off to judge.
set -euo pipefail
input=$1 rounds=$2
logs=$FLOW_OUT/logs
mkdir -p "$logs"

markers() {
  local report=$FLOW_REPORTS/$1_drc.rpt
  test -f "$report" || { echo "eco_clean.sh: $report is missing" >&2; return 1; }
  grep -c 'violation type:' "$report" || true
}

# "slew_violators hold_ps setup_ps" from the route's last FLW-0097 line
route_timing() {
  local line
  line=$(grep -a 'FLW-0097' "$logs/$1.log" | tail -1)
  if ! [[ $line =~ setup\ (-?[0-9.]+)\ ps,\ hold\ (-?[0-9.]+)\ ps,\ ([0-9]+)\ slew ]]; then
    echo "eco_clean.sh: no timing line in $logs/$1.log" >&2
    return 1
  fi
  echo "${BASH_REMATCH[3]} ${BASH_REMATCH[2]} ${BASH_REMATCH[1]}"
}

needs_round() {
  local count timing slew hold setup
  count=$(markers "$1") || return 2
  timing=$(route_timing "$1") || return 2
  read -r slew hold setup <<< "$timing"
  echo "eco_clean.sh: $1: $count markers, $slew slew violators, hold $hold ps, setup $setup ps"
  [ "$count" -gt 0 ] || [ "$slew" -gt 0 ] || awk -v h="$hold" -v s="$setup" 'BEGIN { exit !(h < 0 || s < 0) }'
}

# 1 when the route's setup is under 0 ps
needs_repair() {
  local timing slew hold setup
  timing=$(route_timing "$1") || return 2
  read -r slew hold setup <<< "$timing"
  awk -v s="$setup" 'BEGIN { print (s < 0) ? 1 : 0 }'
}

# The rule check over the whole die of database $1, whose markers are added
# to its report
whole_die_check() {
  rm -f "$FLOW_REPORTS/${1}_die_check.rpt"
  if ! CHECK_DB=$1.odb CHECK_NETS=all CHECK_REPORT=$FLOW_REPORTS/${1}_die_check.rpt CHECK_TILE_UM=$ECO_CHECK_TILE_UM \
       openroad -no_init -no_splash -exit -threads "$NUM_CORES" flow/route_check.tcl 2>&1 | tee "$logs/${1}_die_check.log" \
     || ! test -f "$FLOW_REPORTS/${1}_die_check.rpt"; then
    echo "eco_clean.sh: the rule check of $1.odb failed"
    return 1
  fi
  echo "eco_clean.sh: $1: $(grep -c 'violation type:' "$FLOW_REPORTS/${1}_die_check.rpt" || true) markers over the whole die"
  cat "$FLOW_REPORTS/${1}_die_check.rpt" >> "$FLOW_REPORTS/${1}_drc.rpt"
}

# The rounds start from a copy of the input (6_7_clean0_route), whose
# report also takes the markers of the rule check over the whole die. Run
# F13's base kept an end-of-line keep-out on M5 between two nets that no ECO
# round had laid, which the detailed route had left without a marker. Over
# the whole die the check also reports pairs that sign-off does not (81 on
# F12's database, against sign-off's 4 places); both nets of each are laid
# again all the same, once.
first=6_7_clean0_route
for suffix in .odb .spef; do cp "$FLOW_OUT/$input$suffix" "$FLOW_OUT/$first$suffix"; done
cp "$logs/$input.log" "$logs/$first.log"
cp "$FLOW_REPORTS/${input}_drc.rpt" "$FLOW_REPORTS/${first}_drc.rpt"
whole_die_check "$first" || exit 1
input=$first

round=0
previous=
checked=$first
while true; do
  status=0
  needs_round "$input" || status=$?
  [ "$status" -eq 2 ] && exit 1
  # A round's own check covers only the tiles of the nets that it laid. When
  # it leaves nothing, the whole die is checked once more, and its markers
  # start another round: run F20s's ECO revision resized 55 cells in its
  # first round, which left an M4 corner spacing between two nets that no
  # round had laid, and sign-off's routing check failed on it.
  if [ "$status" -ne 0 ]; then
    [ "$input" = "$checked" ] && break
    whole_die_check "$input" || exit 1
    checked=$input
    continue
  fi
  round=$((round + 1))
  if [ "$round" -gt "$rounds" ]; then
    round=$rounds
    echo "eco_clean.sh: left as it stands after $rounds rounds"
    break
  fi
  repair=$(needs_repair "$input") || exit 1
  edits=$ECO_CLEAN_EDITS
  if [ "$repair" -eq 1 ]; then edits="${ECO_HOLD_EDITS:-} flow/setup_mend.tcl $ECO_CLEAN_EDITS"; fi
  echo "eco_clean.sh: round $round on $input.odb, setup repair $repair"
  ECO_NAME=6_7_clean$round ECO_INPUT=$input.odb ECO_EDITS="$edits" ECO_REPAIR=0 \
    ECO_PREVIOUS_DRC=${previous:+$FLOW_REPORTS/${previous}_drc.rpt} openroad -no_init -no_splash -exit -threads "$NUM_CORES" flow/eco.tcl 2>&1 | tee "$logs/6_7_clean$round.log"
  flow/eco_route.sh "6_8_clean${round}_route" "6_7_clean$round" "6_8_clean${round}_route" "$input.odb"
  previous=$input
  input=6_8_clean${round}_route
done
count=$(markers "$input")

cp "$FLOW_REPORTS/${input}_drc.rpt" "$FLOW_REPORTS/6_route_drc.rpt"
cp "$FLOW_OUT/$input.spef" "$FLOW_OUT/6_route.spef"
cp "$FLOW_OUT/$input.odb" "$FLOW_OUT/6_route.odb.partial"
mv -f "$FLOW_OUT/6_route.odb.partial" "$FLOW_OUT/6_route.odb"
echo "eco_clean.sh: 6_route.odb from $input.odb after $round rounds, $count markers"
