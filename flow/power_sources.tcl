# ============================================================================
# power_sources.tcl : bump feed points on the M9 straps
# ============================================================================
# Flip-chip bumps stand over the block in a staggered array. Each rail has a
# bump every 43.2 um both ways, twice the strap pitch, on every other strap
# of its own net, and the VDD and VSS rows alternate 21.6 um apart. A bump
# feeds its strap through a 16 um pad, taken as three points 6 um apart.
# Both rails take the same strap pairs, the first and every other one, so
# each has a column at both ends of the block. With VSS one pair over, the
# block's 13 pairs gave VSS 6 columns against 7, none within 25 um of the
# west edge, and its drop read about twice that of VDD (runs F7 and F9).
source flow/open.tcl
read_db $flow_out/3_pdn.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set bump_pitch  43.2
set point_step  6.0
set first_row   [expr {[[$block getCoreArea] yMin] / double($dbu) + $bump_pitch / 4}]
set top_layer   [lindex $::env(POWER_LAYERS) end]

# Straps of each rail, west to east
proc straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::top_layer} continue
      if {[$box getDY] < [$box getDX]} {
        utl::error FLW 60 "$net_name has a horizontal $::top_layer strap"
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
    }
  }
  if {![llength $straps]} {
    utl::error FLW 61 "$net_name has no $::top_layer straps"
  }
  return [lsort -real -index 0 $straps]
}

# Points of each rail
set lines {}
foreach {net_name strap_start row_start} [list VDD 0 0 VSS 0 [expr {$bump_pitch / 2}]] {
  set points {}
  set all_straps [straps $net_name]
  for {set index $strap_start} {$index < [llength $all_straps]} {incr index 2} {
    lassign [lindex $all_straps $index] x low high
    for {set row [expr {$first_row + $row_start}]} {$row + $point_step <= $high} \
        {set row [expr {$row + $bump_pitch}]} {
      if {$row - $point_step < $low} continue
      foreach offset [list -$point_step 0 $point_step] {
        lappend points [format {["%s", %.3f, %.3f]} $top_layer $x [expr {$row + $offset}]]
      }
    }
  }
  utl::info FLW 62 "$net_name: [expr {[llength $points] / 3}] bumps on [llength $all_straps] straps"
  lappend lines "sources.$net_name = \["
  for {set index 0} {$index < [llength $points]} {incr index 3} {
    lappend lines "  [join [lrange $points $index [expr {$index + 2}]] {, }],"
  }
  lappend lines "\]"
}

# Generated view
set output [open $flow_out/power_sources.toml.partial w]
puts $output "# ============================================================================"
puts $output "# khadi_qm.power.toml : bump feed points, written by flow/power_sources.tcl"
puts $output "# ============================================================================"
puts $output "\[power\]"
puts $output [join $lines "\n"]
close $output
file rename -force $flow_out/power_sources.toml.partial $flow_out/power_sources.toml
