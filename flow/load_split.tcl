# ============================================================================
# load_split.tcl : a buffer for the far loads of a net over the slew limit,
# an ECO edit of the marker rounds
# ============================================================================
# Sourced by flow/eco.tcl on the routed database, with extracted parasitics
# read and the cells as routed.
#
# repair_design judges a net on its estimate, and a long, high-resistance
# route can read more slew at its far loads than the estimate gives. In run
# F13's base, net20873, a BUFx10 driving 49 loads spread over 36 x 25 um,
# read 320.1 to 323.1 ps at 8 loads at FF against the 320 ps limit after
# the route, and both repair rounds found it and left it. Each net with a
# load over the limit gets one buffer at the centroid of its loads that lie
# within LOAD_SPLIT_UM of such a load, and the buffer drives them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {$::env(LOAD_SPLIT_UM) * $dbu}]

proc sta_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  if {[llength $pin] != 1} { utl::error FLW 125 "load split: no pin $name" }
  return $pin
}
proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Load pins over the limit, by net
set listing [file join $flow_reports $::env(ECO_NAME)_load_split_slew.rpt]
report_check_types -max_slew -violators > $listing
set handle [open $listing]
set over {}
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line match name]} continue
  set iterm [sta::sta_to_db_pin [sta_pin $name]]
  if {[$iterm isOutputSignal]} continue
  dict lappend over [$iterm getNet] $iterm
}
close $handle

set report [open $flow_reports/$::env(ECO_NAME)_load_split.rpt w]
puts $report [format "%-40s %6s %6s %10s %10s %14s" net over moved "worst ps" "after ps" "buffer at um"]
set count 0
foreach net [dict keys $over] {
  set far [dict get $over $net]
  set group {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_xy $iterm] x y
    foreach hot $far {
      lassign [iterm_xy $hot] hx hy
      if {abs($x - $hx) + abs($y - $hy) <= $reach} { lappend group $iterm; break }
    }
  }
  set pins {}
  set sx 0.0
  set sy 0.0
  set worst 0.0
  foreach iterm $group {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend pins $pin
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lassign [iterm_xy $iterm] x y
    set sx [expr {$sx + double($x) / $dbu}]
    set sy [expr {$sy + double($y) / $dbu}]
  }
  set location [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
  set driver [$net getFirstOutput]
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  insert_buffer -buffer_cell $::env(LOAD_SPLIT_BUFFER) -load_pins $pins -location $location \
    -buffer_name loadsplit_$count -net_name loadsplitnet_$count
  est::estimate_parasitic_net [get_nets -of_objects $driver_pin]
  est::estimate_parasitic_net [get_nets -of_objects [lindex $pins 0]]
  set after 0.0
  foreach pin $pins {
    set after [expr {max($after, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  puts $report [format "%-40s %6d %6d %10.1f %10.1f %14s" [$net getName] [llength $far] [llength $group] \
    $worst $after [format "%.1f,%.1f" {*}$location]]
  incr count
}
close $report
utl::info FLW 126 "load split: [dict size $over] nets with loads over the slew limit, $count buffers"
