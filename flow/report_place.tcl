# ============================================================================
# report_place.tcl : placed timing, cells and layout picture
# ============================================================================
source flow/open.tcl
open_stage 4_place.odb
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
set timing $flow_reports/4_place_timing.rpt.partial
report_tns                                                  > $timing
report_wns                                                 >> $timing
report_worst_slack -max                                    >> $timing
report_worst_slack -min                                    >> $timing
report_checks -path_delay max -group_path_count 20 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set cells     0
set taps      0
set slvt      0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set slvt_pct [expr {100.0 * $slvt / $cells}]

# ----------------------------------------------------------------------------
# Density in 10 um bins
# ----------------------------------------------------------------------------
# Each cell counts in the bin of its origin, with its padding. The free area
# of a bin is what macros leave of it.
set bin       [expr {10 * $dbu}]
set core      [$block getCoreArea]
set padding   [expr {2 * $::env(CELL_PAD_SITES) * 54 * $dbu / 1000}]
set columns   [expr {int(ceil([$core dx] / double($bin)))}]
set rows      [expr {int(ceil([$core dy] / double($bin)))}]
set used      [lrepeat [expr {$columns * $rows}] 0.0]
set free      {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $bin}]
    set y0 [expr {[$core yMin] + $row * $bin}]
    set x1 [expr {min($x0 + $bin, [$core xMax])}]
    set y1 [expr {min($y0 + $bin, [$core yMax])}]
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$dx > 0 && $dy > 0} { set area [expr {$area - double($dx) * $dy}] }
    }
    lappend free $area
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getOrigin] x y
  set column [expr {min($columns - 1, ($x - [$core xMin]) / $bin)}]
  set row    [expr {min($rows - 1, ($y - [$core yMin]) / $bin)}]
  set index  [expr {$row * $columns + $column}]
  set width  [$master getWidth]
  if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set width [expr {$width + $padding}]
  }
  lset used $index [expr {[lindex $used $index] + double($width) * [$master getHeight]}]
}
set densities {}
foreach area $free amount $used {
  if {$area > 0.25 * $bin * $bin} { lappend densities [expr {$amount / $area}] }
}
set densities [lsort -real $densities]
set bins      [llength $densities]
set crowded   0
set empty     0
foreach density $densities {
  if {$density > 0.70} { incr crowded }
  if {$density < 0.10} { incr empty }
}

set summary [open $flow_reports/4_place_summary.rpt w]
puts $summary [format "%-28s %d"     "placed cells"    $cells]
puts $summary [format "%-28s %d"     "taps and endcaps" $taps]
puts $summary [format "%-28s %.1f"   "cell area (um2)" $cell_area]
puts $summary [format "%-28s %.1f"   "SLVT cells (%)"  $slvt_pct]
puts $summary [format "%-28s %.2f"   "bin density, median"  [lindex $densities [expr {$bins / 2}]]]
puts $summary [format "%-28s %.2f"   "bin density, 95%"     [lindex $densities [expr {int(0.95 * $bins)}]]]
puts $summary [format "%-28s %.2f"   "bin density, max"     [lindex $densities end]]
puts $summary [format "%-28s %d of %d" "bins over 0.70"     $crowded $bins]
puts $summary [format "%-28s %d of %d" "bins under 0.10"    $empty $bins]
puts $summary [format "%-28s %.1f"   "worst slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %.1f"   "total negative slack (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
report_design_area

if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
  utl::error FLW 40 [format "SLVT cells are %.1f%% of the design, over %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Cells, macros and pins, without the grid and taps
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {M4 M5}} { lappend hidden -display_option [list "Layers/[$layer getName]" false] }
}
foreach control {"Instances/Physical/*" "Nets/Power" "Nets/Ground" "Misc/Instances/Names"} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.25 {*}$hidden $flow_out/4_place.png

file rename -force $timing $flow_reports/4_place_timing.rpt
