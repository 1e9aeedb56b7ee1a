# ============================================================================
# repair_place.tcl : design rule and setup repair at placement
# ============================================================================
source flow/open.tcl
open_stage 4_2_scan.odb

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)

report_worst_slack -max
report_tns
write_stage 4_3_repair.odb
