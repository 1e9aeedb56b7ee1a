# ============================================================================
# eco_route.tcl : routing, extraction and timing after the ECO
# ============================================================================
source flow/open.tcl
set clock_tree_built 1
open_stage 6_3_eco_placed.odb {ss ff}

set block [ord::get_db_block]

proc release_net {net} {
  if {[$net getSigType] in {POWER GROUND}} { return 0 }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  return 1
}

set handle [open $flow_out/6_3_eco_released.txt]
set released [split [string trim [read $handle]] \n]
close $handle

proc marker_count {report} {
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# ----------------------------------------------------------------------------
# Routed nets keep their wires
# ----------------------------------------------------------------------------
# Track assignment lays every net that has guides, and over a net already
# routed that forms a second route: run F7's ECO, with the guides of all
# 77,617 nets, had 1,129,217 violations at 30% of its first pass. Nets with
# wires lose their guides, and only the released nets, whose wires the ECO
# destroyed, are laid again.
set kept 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || ![llength [$net getGuides]]} continue
  $net clearGuides
  incr kept
}
utl::info FLW 93 "[llength $released] nets to route, $kept routed nets kept"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router computes pin access only for cells on the nets it lays. When
# it must move a kept net at a cell outside that set, it stops with
# DRT-1231, and every net of that cell is then released and the router run
# again.
set drc $flow_reports/6_3_eco_drc.rpt
set attempt 0
while {[llength $released]} {
  incr attempt
  utl::teeStringBegin
  set failed [catch {
    detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
      -output_drc $drc -drc_report_iter_step 1 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} break

  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {![llength $pins] || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
    utl::error FLW 94 "detailed route stopped on attempt $attempt: $message"
  }
  foreach {match pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [release_net $net]} { lappend released [$net getName] }
    }
    utl::info FLW 95 "attempt $attempt: $pin has no access point, its cell's nets released"
  }
}
if {$attempt} {
  set markers [marker_count $drc]
} else {
  set markers [marker_count $flow_reports/6_2_droute_drc.rpt]
}
utl::info FLW 96 "$attempt router attempts, $markers markers left"
report_design_area
write_stage 6_route.odb

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
# Extraction drops the router's patch wires from the database it runs on,
# so it runs in a session of its own on the database just written.
exec env EXTRACT_DB=6_route.odb EXTRACT_SPEF=$flow_out/6_route.spef \
  openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {ss ff} {
  read_spef -corner $corner $flow_out/6_route.spef
}

set timing $flow_reports/6_3_eco_timing.rpt
set handle [open $timing a]
puts $handle "\nAfter the ECO's route"
close $handle
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns -max         >> $timing
report_tns -min         >> $timing
report_clock_skew       >> $timing
report_checks -path_delay max -scenes ss -group_path_count 10 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing
report_checks -path_delay min -scenes ff -group_path_count 10 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
utl::info FLW 97 [format "after the ECO: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance violators, %d router markers" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $markers]
