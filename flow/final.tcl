# ============================================================================
# final.tcl : fill, final database, DEF, netlist and scan chains
# ============================================================================
source flow/open.tcl
set clock_tree_built 1
open_stage 6_route.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells carry M1 that a routed wire may pass over.
# The free sites beside each cell are filled too, so the padding goes.
set_placement_padding -global -left 0 -right 0
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose -report_file_name $flow_reports/6_final_check.rpt

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_stage 6_final.odb
write_def $flow_out/6_final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $flow_out/6_final.v
write_scan_chains $block $flow_out/scan_chains.json

# Fillers carry no signal, so the routed extraction serves the final database
file copy -force $flow_out/6_route.spef $flow_out/6_final.spef

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Signal wires, cells and macros, without the grid and fill
set hidden {}
foreach control {"Instances/Physical/*" "Nets/Power" "Nets/Ground" "Misc/Instances/Names"} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.25 {*}$hidden $flow_reports/6_route.png
