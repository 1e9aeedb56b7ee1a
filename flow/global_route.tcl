# ============================================================================
# global_route.tcl : global routing and repair on routed estimates
# ============================================================================
source flow/open.tcl
set clock_tree_built 1
open_stage 5_cts.odb {ss ff}

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUSTMENT_M3)

# ----------------------------------------------------------------------------
# First route
# ----------------------------------------------------------------------------
global_route -congestion_iterations 100 \
  -congestion_report_file $flow_reports/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing

set timing $flow_reports/6_1_groute_timing.rpt
report_worst_slack -max  > $timing
report_worst_slack -min >> $timing
report_tns -max         >> $timing
report_tns -min         >> $timing

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement -max_displacement $::env(REPAIR_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $flow_reports/6_1_congestion_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose -report_file_name $flow_reports/6_1_groute_check.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns -max         >> $timing
report_tns -min         >> $timing
report_clock_skew       >> $timing
report_checks -path_delay max -scenes ss -group_path_count 5 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing
report_checks -path_delay min -scenes ff -group_path_count 5 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area

write_stage 6_1_groute.odb
