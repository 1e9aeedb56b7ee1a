#!/usr/bin/env bash
# ============================================================================
# eco_route.sh : an ECO route, then the rule check around the nets it laid
# ============================================================================
# Usage: flow/eco_route.sh LOG ECO_NAME ECO_ROUTED ECO_INPUT
#
# flow/eco_route.tcl lays the nets that the ECO stage ECO_NAME released,
# writes ECO_ROUTED.odb with the router's markers in ECO_ROUTED_drc.rpt and
# extracts it. flow/route_check.tcl then checks the written database around
# the nets laid, and its markers join the router's in that report, which the
# next round reads. The database stands only once both have run.
# Reads FLOW_OUT, FLOW_REPORTS, NUM_CORES and ECO_CHECK_TILE_UM from make.
set -euo pipefail
log=$1 name=$2 routed=$3 input=$4
logs=$FLOW_OUT/logs
mkdir -p "$logs" "$FLOW_REPORTS"
openroad_run() { openroad -no_init -no_splash -exit -threads "$NUM_CORES" "$@"; }

rm -f "$FLOW_OUT/$routed.odb"
ECO_NAME=$name ECO_ROUTED=$routed ECO_INPUT=$input openroad_run flow/eco_route.tcl 2>&1 | tee "$logs/$log.log"
test -s "$FLOW_OUT/$routed.odb" || { echo "eco_route.sh: $routed.odb was not written"; exit 1; }

check=$FLOW_REPORTS/${routed}_check.rpt
rm -f "$check"
if ! CHECK_DB=$routed.odb CHECK_NETS=$FLOW_OUT/${routed}_laid.txt CHECK_REPORT=$check \
     CHECK_TILE_UM=$ECO_CHECK_TILE_UM openroad_run flow/route_check.tcl 2>&1 | tee "$logs/${log}_check.log" \
   || ! test -f "$check"; then
  echo "eco_route.sh: the rule check of $routed.odb failed"
  rm -f "$FLOW_OUT/$routed.odb"
  exit 1
fi
cat "$check" >> "$FLOW_REPORTS/${routed}_drc.rpt"
echo "eco_route.sh: $routed: $(grep -c 'violation type:' "$FLOW_REPORTS/${routed}_drc.rpt" || true) markers in ${routed}_drc.rpt, $(grep -c 'violation type:' "$check" || true) of them from the rule check"
