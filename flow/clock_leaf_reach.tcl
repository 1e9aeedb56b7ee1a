# ============================================================================
# clock_leaf_reach.tcl : registers far from their clock buffer get a buffer
# of their own beside them, an ECO edit
# ============================================================================
# Sourced by flow/eco.tcl on the routed database, with extracted parasitics
# read and the cells as routed.
#
# Some clock buffers stand far from the registers that they drive, where
# legalization found no room beside them or the builder's clustering spread a
# leaf: at F12's global route the leaf of u_ingress.g_skid[0] stood 70 um from
# its 6 registers in the channel between the west SRAMs, and a net of
# u_ingress.high_clk_part1 spread 11 registers over 96 um. Their clock pins
# read up to 78.8 ps of slew at TT on estimates, and run F11d's routed
# database had 6 register clock pins over the specification's 60 ps at TT
# (61.8 ps). Slew on a clock wire of this length is set by the wire, so at SS
# it reads only 5 to 9% above TT. The register clock pins of one net whose
# slew at SS exceeds CLOCK_LEAF_SLEW_PS get one clock buffer at their
# centroid, which drives them from there. Repair then settles the paths of
# the registers whose latency this changes.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set leaf_limit  $::env(CLOCK_LEAF_SLEW_PS)
set leaf_buffer [lindex $::env(CTS_BUFFERS) end]

# Register clock pins over the limit, by net, at the worst corner
set far_pins {}
set far_slews {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACRO_MASTERS)} continue
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew] || $slew <= $leaf_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  dict lappend far_pins $net $iterm
  dict lappend far_slews $net $slew
}

set report [open $flow_reports/$::env(ECO_NAME)_clock_leaf_reach.rpt w]
puts $report [format "# register clock pins over %.1f ps of slew at SS, by net" $leaf_limit]
puts $report [format "%-60s %6s %10s %10s %12s" net pins "worst ps" "after ps" "buffer at um"]
set leaf_count 0
set leaf_pins 0
foreach net [dict keys $far_pins] {
  set iterms [dict get $far_pins $net]
  set net_name [$net getName]
  set x 0.0
  set y 0.0
  set pins {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set location [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
  set driver [$net getFirstOutput]
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location $location \
    -buffer_name clkreach_$leaf_count -net_name clkreachnet_$leaf_count
  est::estimate_parasitic_net [get_nets -of_objects $driver_pin]
  est::estimate_parasitic_net [get_nets -of_objects [lindex $pins 0]]
  set after 0.0
  foreach pin $pins { set after [expr {max($after, [get_property $pin slew_max_rise])}] }
  puts $report [format "%-60s %6d %10.1f %10.1f %12s" $net_name [llength $iterms] \
    [tcl::mathfunc::max {*}[dict get $far_slews $net]] $after [format "%.1f,%.1f" {*}$location]]
  incr leaf_count
  incr leaf_pins [llength $iterms]
}
close $report
utl::info FLW 116 "clock leaves: $leaf_pins register clock pins over $leaf_limit ps on $leaf_count nets given a buffer beside them"
