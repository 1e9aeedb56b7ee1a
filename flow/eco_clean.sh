#!/usr/bin/env bash
# ============================================================================
# eco_clean.sh : marker rounds after the last repair round, to 6_route.odb
# ============================================================================
# Usage: flow/eco_clean.sh INPUT ROUNDS
#
# While the report INPUT_drc.rpt names markers (the router's, and those of
# the rule check around the nets that the round laid), an ECO round without
# edits or repair releases the nets at them, both of a pair, and lays them
# again (flow/eco.tcl, flow/eco_route.sh), at most ROUNDS times. The last
# database becomes 6_route.odb, with its parasitics and its report. Markers
# left after ROUNDS rounds stand in that report for sign-off to judge.
set -euo pipefail
input=$1 rounds=$2
logs=$FLOW_OUT/logs
mkdir -p "$logs"

markers() {
  local report=$FLOW_REPORTS/$1_drc.rpt
  test -f "$report" || { echo "eco_clean.sh: $report is missing" >&2; return 1; }
  grep -c 'violation type:' "$report" || true
}

round=0
while count=$(markers "$input") && [ "$count" -gt 0 ]; do
  round=$((round + 1))
  if [ "$round" -gt "$rounds" ]; then
    echo "eco_clean.sh: $count markers left in ${input}_drc.rpt after $rounds marker rounds"
    break
  fi
  echo "eco_clean.sh: marker round $round on $input.odb, $count markers"
  ECO_NAME=6_7_clean$round ECO_INPUT=$input.odb ECO_EDITS= ECO_REPAIR=0 \
    openroad -no_init -no_splash -exit -threads "$NUM_CORES" flow/eco.tcl 2>&1 | tee "$logs/6_7_clean$round.log"
  flow/eco_route.sh "6_8_clean${round}_route" "6_7_clean$round" "6_8_clean${round}_route" "$input.odb"
  input=6_8_clean${round}_route
done
count=$(markers "$input")
[ "$round" -le "$rounds" ] || round=$rounds

cp "$FLOW_REPORTS/${input}_drc.rpt" "$FLOW_REPORTS/6_route_drc.rpt"
cp "$FLOW_OUT/$input.spef" "$FLOW_OUT/6_route.spef"
cp "$FLOW_OUT/$input.odb" "$FLOW_OUT/6_route.odb.partial"
mv -f "$FLOW_OUT/6_route.odb.partial" "$FLOW_OUT/6_route.odb"
echo "eco_clean.sh: 6_route.odb from $input.odb after $round marker rounds, $count markers"
