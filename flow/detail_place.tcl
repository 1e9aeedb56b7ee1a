# ============================================================================
# detail_place.tcl : legal placement of khadi_qm
# ============================================================================
source flow/open.tcl
open_stage 4_3_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $flow_reports/4_place_check.rpt

write_stage 4_place.odb
