# ============================================================================
# eco.tcl : timing and routing repair on the routed database
# ============================================================================
source flow/open.tcl
set clock_tree_built 1
open_stage 6_2_droute.odb {ss ff}

set block [ord::get_db_block]

# Parasitics from the routed wires, one rule set for both corners. The
# extraction runs in a session of its own (flow/extract.tcl), since it drops
# the router's patch wires from the database it runs on: run F7's database,
# extracted here before it was written, lost every patch.
proc extract {database spef} {
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc router_markers {report} {
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $markers
}

# ----------------------------------------------------------------------------
# As routed
# ----------------------------------------------------------------------------
extract 6_2_droute.odb $flow_out/6_2_droute.spef
set setup   [sta::worst_slack_cmd max]
set hold    [sta::worst_slack_cmd min]
set markers [router_markers $flow_reports/6_2_droute_drc.rpt]

set timing $flow_reports/6_3_eco_timing.rpt
report_worst_slack -max  > $timing
report_worst_slack -min >> $timing
report_tns -max         >> $timing
report_tns -min         >> $timing
utl::info FLW 90 [format "as routed: setup %.1f ps, hold %.1f ps, %d router markers" \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $markers]

# ----------------------------------------------------------------------------
# Timing round
# ----------------------------------------------------------------------------
# With ECO_REPAIR at 0 the stage only extracts and reports, and the routed
# database passes on unchanged.
# Only cells that repair adds, resizes or moves lose their wires. The router
# then reroutes those nets and leaves the rest as they are.
if {$::env(ECO_REPAIR) && ($setup < 0 || $hold < 0)} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_MARGIN_PS)
  repair_timing -hold -hold_margin $::env(ECO_MARGIN_PS)
  detailed_placement -max_displacement $::env(REPAIR_DISPLACEMENT)

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed $net 1 }
    }
  }
  foreach net [dict keys $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $flow_reports/6_3_congestion.rpt
  utl::info FLW 91 "[dict size $changed] nets rerouted after timing repair"
  set markers -1
}

# ----------------------------------------------------------------------------
# Routing round
# ----------------------------------------------------------------------------
if {$::env(ECO_REPAIR) && $markers} {
  detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -output_drc $flow_reports/6_3_eco_drc.rpt -verbose 1
  set markers [router_markers $flow_reports/6_3_eco_drc.rpt]
  write_stage 6_route.odb
  extract 6_route.odb $flow_out/6_route.spef
} else {
  write_stage 6_route.odb
  file copy -force $flow_out/6_2_droute.spef $flow_out/6_route.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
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
utl::info FLW 92 [format "after the ECO: setup %.1f ps, hold %.1f ps, %d router markers" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $markers]
