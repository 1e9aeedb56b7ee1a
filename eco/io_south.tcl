# ============================================================================
# io_south.tcl : egress stream moved to the south edge
# ============================================================================
# Sourced by the ECO stage (ECO_EDITS) on the routed base database. The order
# and tracks are those of the Specification, Section 12.4.1.

set die    [$block getDieArea]
set core   [$block getCoreArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# M5 straps crossing the south edge of the core
# ----------------------------------------------------------------------------
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M5" || [$box yMin] > [$core yMin] + $micron} continue
      if {[$box getDY] < [$box getDX]} continue
      lappend straps [list [expr {[$box xMin] / $micron}] [expr {[$box xMax] / $micron}]]
    }
  }
}
if {![llength $straps]} {
  utl::error FLW 60 "no M5 strap found at the south edge of the core"
}

# A track is taken when its wire (0.024 um) stays 0.072 um clear of every
# strap, so that no pin's route leaves M5 beside a strap.
proc clear_of_straps {x} {
  foreach strap $::straps {
    lassign $strap low high
    if {$x + 0.012 > $low - 0.072 && $x - 0.012 < $high + 0.072} { return 0 }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Order and tracks
# ----------------------------------------------------------------------------
set order {}
for {set bit 0} {$bit < 256} {incr bit} { lappend order "out_data\[$bit\]" }
lappend order out_valid out_ready out_beat out_first out_last
for {set bit 0} {$bit < 6} {incr bit} { lappend order "out_bytes\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend order "out_flow\[$bit\]" }

set x 222.012
set skipped 0
set pin_report [open $flow_reports/6_3_eco_pins.rpt w]
puts $pin_report [format "%-6s %-16s %10s" order pin x_um]
set position 0
foreach name $order {
  while {![clear_of_straps $x]} {
    set x [expr {$x + 0.144}]
    incr skipped
  }
  if {$x > [$core xMax] / $micron} {
    utl::error FLW 61 "$name would lie at x $x um, past the core's east edge"
  }
  place_pin -pin_name $name -layer M5 -location [list $x [expr {[$die yMin] / $micron}]] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  puts $pin_report [format "%-6d %-16s %10.3f" [incr position] $name $x]
  set x [expr {$x + 0.144}]
}
close $pin_report
utl::info FLW 62 [format "%d egress pins on the south edge, %d tracks skipped at straps, last at x %.3f um" \
  [llength $order] $skipped [expr {$x - 0.144}]]
