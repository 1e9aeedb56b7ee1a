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
# SRAM clock trim
# ----------------------------------------------------------------------------
# The clock-tree stage hangs each SRAM on the register tree by placement
# estimates, and on routed estimates its branch comes out faster (run F7:
# SRAMs 158.6 ps ahead of the registers' mean after extraction, 69 ps planned
# on average). Clock buffers are added at the pin of an early SRAM, one at a
# time, until it is within half a buffer's delay of its target.
global_route -start_incremental

# The resizer legalizes each new buffer, which needs the legalizer's grid
detailed_placement

set block [ord::get_db_block]
set total 0.0
set count 0
foreach pin [sta::all_registers -clock_pins] {
  if {![string match SDFH* [get_property [$pin instance] ref_name]]} continue
  if {[get_property [lindex [get_property $pin clocks] 0] full_name] ne "core_clk"} continue
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set target [expr {$total / $count - $::env(SRAM_CLOCK_ADVANCE_PS)}]

set handle [open $flow_reports/6_1_sram_clock.rpt w]
puts $handle [format "%-52s %10s %10s %8s" "SRAM" "before" "after" "buffers"]
set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin    [get_pins [$inst getName]/clk]
  set before [get_property $pin arrival_max_rise]

  # The clock pin is on the macro's west edge, and the buffers stand 2 um
  # west of it, outside the macro. The buffer and its net take different
  # names, since insert_buffer appends the same number to both and a
  # Verilog netlist cannot hold a cell and a wire of one name.
  set x [expr {[[$inst getBBox] xMin] / double([$block getDbUnitsPerMicron]) - 2.0}]
  set y [expr {[[[$inst findITerm clk] getBBox] yMin] / double([$block getDbUnitsPerMicron])}]
  set name [string map {\\ "" . _ \[ _ \] _} [$inst getName]]
  set buffers 0
  while {$buffers < 12 && $target - [get_property $pin arrival_max_rise] > $::env(SRAM_CLOCK_BUFFER_PS) / 2.0} {
    insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] -load_pins $pin -location [list $x $y] \
      -buffer_name clkdelay_${buffers}_$name -net_name clkdelaynet_${buffers}_$name
    incr buffers
  }
  puts $handle [format "%-52s %10.1f %10.1f %8d" [$inst getName] $before [get_property $pin arrival_max_rise] $buffers]
  incr added $buffers
}
puts $handle [format "target %.1f ps" $target]
close $handle
utl::info FLW 95 [format "SRAM clock target %.1f ps, %d clock buffers added" $target $added]

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement -max_displacement $::env(REPAIR_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $flow_reports/6_1_congestion_repair.rpt
estimate_parasitics -global_routing

# A second round on the routes of the first round's changes. In run F11b
# the first round left hold at +10.0 ps, and the legalization of its 712
# buffers (up to 21.9 um at the SRAMs' pin edges) and the routes of the new
# nets took it to -19.1 ps at FF, with setup at -16.5 ps at SS.
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement -max_displacement $::env(REPAIR_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $flow_reports/6_1_congestion_repair2.rpt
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
