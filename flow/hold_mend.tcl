# ============================================================================
# hold_mend.tcl : a buffer at each endpoint that misses hold after the
# route, an ECO edit of the marker rounds
# ============================================================================
# Sourced by flow/eco.tcl on the routed database, with extracted parasitics
# read and the cells as routed.
#
# Hold repair works on estimates of the nets that it changes, and a route
# can leave an endpoint short of what the estimate gave. In run F13's base,
# u_egress.g_slot[0].data[39]_reg/SI read -2.3 ps at FF after each of the two
# repair rounds' routes (+5.1 ps on their estimates). Each endpoint under
# 0 ps of hold gets a buffer (HOLD_MEND_BUFFER) that drives it alone, where
# its setup slack is at least HOLD_MEND_SETUP_PS; any other is listed and
# left.

# Times in the constraints' unit (ps)
set limit $::env(HOLD_MEND_SETUP_PS)
set report [open $flow_reports/$::env(ECO_NAME)_hold_mend.rpt w]
puts $report [format "%-60s %10s %10s %8s" endpoint "hold ps" "setup ps" action]
set count 0
set left 0
# A path end from find_timing_paths belongs to the search's path groups,
# and the next timing query (a pin's slack_max among them) deletes those
# groups first (OpenSTA's Sta::searchPreamble calls
# Search::deletePathGroups): a path end read after such a query is freed
# memory. Run
# F14's last rounds read each endpoint's setup slack between path ends and
# crashed on the second path end (signal 11 in sta::Properties::getProperty),
# with more than one endpoint to mend. The path ends are read first, with no
# other query among them, and the setup slacks after.
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  lappend ends [list [get_property $path endpoint] [get_property $path slack]]
}
set endpoints {}
foreach end $ends {
  lassign $end pin hold
  lappend endpoints [list $pin [get_full_name $pin] $hold [get_property $pin slack_max]]
}
foreach endpoint $endpoints {
  lassign $endpoint pin name hold setup
  if {![string is double -strict $setup] || $setup < $limit} {
    puts $report [format "%-60s %10.1f %10s %8s" $name $hold $setup left]
    incr left
    continue
  }
  insert_buffer -buffer_cell $::env(HOLD_MEND_BUFFER) -load_pins $pin \
    -buffer_name holdmend_$count -net_name holdmendnet_$count
  est::estimate_parasitic_net [get_nets -of_objects $pin]
  puts $report [format "%-60s %10.1f %10.1f %8s" $name $hold $setup buffered]
  incr count
}
close $report
utl::info FLW 127 "hold mend: $count endpoints under 0 ps of hold buffered, $left left for their setup"
