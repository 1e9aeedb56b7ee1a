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

set summary [open $flow_reports/4_place_summary.rpt w]
puts $summary [format "%-28s %d"     "placed cells"    $cells]
puts $summary [format "%-28s %d"     "taps and endcaps" $taps]
puts $summary [format "%-28s %.1f"   "cell area (um2)" $cell_area]
puts $summary [format "%-28s %.1f"   "SLVT cells (%)"  $slvt_pct]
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
