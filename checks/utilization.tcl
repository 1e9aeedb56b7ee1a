# ============================================================================
# utilization.tcl : cell and macro area over the core area
# ============================================================================
source [file join [file dirname [info script]] open_design.tcl]

set design $::env(UTILIZATION_INPUT)
set block [open_design $design]
set dbu [$block getDbUnitsPerMicron]
set starting_target 56.0

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
set cell_area     0.0
set macro_area    0.0
set physical_area 0.0
set cells         0
set macros        0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[is_physical $master]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# The database falls back to the die area when there are no rows
set core [$block getCoreArea]
if {![llength [$block getRows]] || [$core dx] <= 0 || [$core dy] <= 0} {
  fail_check "$design has no core area, as it has no rows"
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$cells == 0} {
  fail_check "$design holds no standard cells"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_taps   [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $core_area}]
set rows [list [list item count "area (um2)" share]]
lappend rows [list "standard cells" $cells [format %.1f $cell_area] [format %.1f%% [expr {100.0 * $cell_area / $core_area}]]]
lappend rows [list macros $macros [format %.1f $macro_area] [format %.1f%% [expr {100.0 * $macro_area / $core_area}]]]
lappend rows [list "cells and macros" "" [format %.1f [expr {$cell_area + $macro_area}]] [format %.1f%% $utilization]]
lappend rows [list "taps, fillers, decaps" "" [format %.1f $physical_area] [format %.1f%% [expr {100.0 * $physical_area / $core_area}]]]
lappend rows [list core "" [format %.1f $core_area] [format "%.2f x %.2f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]]

puts "utilization of $design"
print_table $rows
puts [format "utilization %.1f%% (%.1f%% with taps, fillers and decaps), starting target %.0f%%, %+.1f points" \
  $utilization $with_taps $starting_target [expr {$utilization - $starting_target}]]
puts "note  the outline is sized from the starting target at RTL freeze, and no limit applies to this figure"
