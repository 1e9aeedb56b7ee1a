# ============================================================================
# detail_route.tcl : detailed routing of khadi_qm
# ============================================================================
source flow/open.tcl
set clock_tree_built 1
open_stage 6_1_groute.odb

detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -output_drc $flow_reports/6_2_droute_drc.rpt -drc_report_iter_step 1 -verbose 1

report_design_area
write_stage 6_2_droute.odb
