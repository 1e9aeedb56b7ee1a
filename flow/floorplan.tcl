# ============================================================================
# floorplan.tcl : outline, macros, pins and taps of khadi_qm
# ============================================================================
source flow/open.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $flow_out/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is sized from the synthesized cell area with scan and the macro
# area, and both dimensions are rounded up to whole sites and rows. Each
# plain flop counts as the scan twin that replaces it after the floorplan.
set site_width 0.054
set row_height 0.270
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavor]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavor]
  }
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is derived once, at RTL freeze, and then held (CORE_SIZE), so
# that a later synthesis of the same RTL does not move the die by a site
if {[info exists ::env(CORE_SIZE)] && [llength $::env(CORE_SIZE)] == 2} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set core_area   [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
  set core_height [expr {sqrt($core_area / $::env(ASPECT_RATIO))}]
  set core_width  [expr {$core_height * $::env(ASPECT_RATIO)}]
  set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
}
set margin      $::env(CORE_MARGIN)

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

utl::info FLW 10 [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Lower-left corners go on the site and row grid of the core
proc snap_x {x} { return [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}] }
proc snap_y {y} { return [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height}] }

# place_macro moves a macro by up to a track so that its pins sit on tracks.
# A macro pushed past the core edge that way is stepped back inside by a track.
proc place_at {inst x y orientation} {
  set x [snap_x $x]
  set y [snap_y $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box  [$inst getBBox]
  set core [$::block getCoreArea]
  set step 0.048
  set moved 0
  if {[$box yMin] < [$core yMin]} { set y [expr {$y + $step}]; set moved 1 }
  if {[$box yMax] > [$core yMax]} { set y [expr {$y - $step}]; set moved 1 }
  if {[$box xMin] < [$core xMin]} { set x [expr {$x + $step}]; set moved 1 }
  if {[$box xMax] > [$core xMax]} { set x [expr {$x - $step}]; set moved 1 }
  if {$moved} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
}

set halo    $::env(MACRO_HALO)
set buffers [macros_of fakeram_256x128]
set tables  [macros_of fakeram7_256x32]
if {[llength $buffers] != 16 || [llength $tables] != 7} {
  utl::error FLW 11 "expected 16 fakeram_256x128 and 7 fakeram7_256x32, found [llength $buffers] and [llength $tables]"
}
set buffer_width  [um [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_height [um [[[lindex $buffers 0] getMaster] getHeight]]
set table_width   [um [[[lindex $tables 0] getMaster] getWidth]]
set table_height  [um [[[lindex $tables 0] getMaster] getHeight]]

# Flow tables in the west: two columns whose pins face each other across the
# queue and scheduler channel, stacked two high against the north and south
# edges. The pins of a macro are on its west edge in R0. In name order the
# four link banks fill the north-west stacks, and the flow head, flow tail and
# scheduler tables the south-west ones, the scheduler nearest the band.
set table_west [expr {$core_x0 + $::env(INGRESS_STRIP)}]
set table_east [expr {$table_west + $table_width + $::env(TABLE_CHANNEL)}]
set stack_gap  [expr {2 * $row_height}]
set north_top  [expr {$core_y1 - $table_height}]
set north_low  [expr {$north_top - $stack_gap - $table_height}]
set south_top  [expr {$core_y0 + $table_height + $stack_gap}]
set table_slots [list \
  [list $table_west $north_top MY]  [list $table_west $north_low MY] \
  [list $table_east $north_top R0]  [list $table_east $north_low R0] \
  [list $table_west $south_top R180] [list $table_west $core_y0 R180] \
  [list $table_east $south_top MX]]
foreach inst $tables slot $table_slots {
  place_at $inst {*}$slot
}

# Cell buffer in two rows of eight against the north and south edges. Each
# column of two facing pairs holds one 128-bit slice, with banks 0 and 1 in
# the north pair and banks 2 and 3 in the south pair, west to east.
set buffer_west  [expr {$table_east + $table_width + 2 * $halo}]
set column_pitch [expr {2 * $buffer_width + $::env(BUF_CHANNEL) + 2 * $halo}]
set north_y      [expr {$core_y1 - $buffer_height}]
set taken        {}
foreach inst $buffers {
  set name [$inst getName]
  if {![regexp {bank\D*(\d+)} $name -> bank] || ![regexp {slice\D*(\d+)} $name -> slice]
      || $bank > 3 || $slice > 3 || [dict exists $taken $bank,$slice]} {
    utl::error FLW 12 "no unique bank and slice in $name"
  }
  dict set taken $bank,$slice 1
  set west_x [expr {$buffer_west + $slice * $column_pitch}]
  set east_x [expr {$west_x + $buffer_width + $::env(BUF_CHANNEL)}]
  switch $bank {
    0 { place_at $inst $west_x $north_y MY }
    1 { place_at $inst $east_x $north_y R0 }
    2 { place_at $inst $west_x $core_y0 R180 }
    3 { place_at $inst $east_x $core_y0 MX }
  }
}
set buffer_east [expr {$buffer_west + 4 * $column_pitch - 2 * $halo}]
if {$buffer_east + $halo > $core_x1} {
  utl::error FLW 13 "the cell buffer columns end at $buffer_east um, past the core"
}

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set placed_macros [concat $tables $buffers]
foreach inst $placed_macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 14 "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 15 "[$inst getName] is off the manufacturing grid"
  }
  foreach other $placed_macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      utl::error FLW 16 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Egress output stage
# ----------------------------------------------------------------------------
# The flops that drive the egress outputs are held in the south-east corner,
# close to the east pins now and to the south edge that the ECO moves them to.
set corner_x0 [expr {$buffer_east + $halo}]
set corner_y1 [expr {$core_y0 + $::env(EGRESS_CORNER)}]
set egress_outputs [get_ports -filter "direction == output" out_*]
set output_stage   [concat \
  [get_fanin -to $egress_outputs -flat -only_cells -startpoints_only] \
  [get_fanin -to $egress_outputs -flat -only_cells -levels 1]]
# Sorted by name, not by handle, whose text is a memory address
set by_name [dict create]
foreach cell $output_stage { dict set by_name [get_full_name $cell] $cell }
set output_stage [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
set region [odb::dbRegion_create $block egress_output]
odb::dbBox_create $region [dbu $corner_x0] [dbu $core_y0] [dbu $core_x1] [dbu $corner_y1]
set group [odb::dbGroup_create $region egress_output]
foreach cell $output_stage {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} { $group addInst $inst }
}
utl::info FLW 17 "[llength $output_stage] output stage cells held in the south-east corner"

# A strip along the south edge of that corner stays free for the buffers of
# the south-edge pins of the ECO. Repair may still use it.
create_blockage -soft -region [list $corner_x0 $core_y0 $core_x1 \
  [expr {$core_y0 + $::env(EGRESS_KEEPOUT)}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins go in bit order at an even pitch from a start point along an edge. West
# and east pins run south to north, north and south pins west to east.
proc port_bits {args} {
  set bits {}
  foreach pattern $args {
    set found [get_ports $pattern]
    if {![llength $found]} { utl::error FLW 18 "no port matches $pattern" }
    set names {}
    foreach port $found { lappend names [get_full_name $port] }
    foreach name [lsort -dictionary $names] { lappend bits $name }
  }
  return $bits
}

proc place_edge {edge names start pitch} {
  set die [$::block getDieArea]
  set position $start
  foreach name $names {
    switch $edge {
      west  { set layer $::env(PIN_LAYER_SIDE); set at [list [um [$die xMin]] $position] }
      east  { set layer $::env(PIN_LAYER_SIDE); set at [list [um [$die xMax]] $position] }
      north { set layer $::env(PIN_LAYER_EDGE); set at [list $position [um [$die yMax]]] }
      south { set layer $::env(PIN_LAYER_EDGE); set at [list $position [um [$die yMin]]] }
    }
    if {$edge in {west east}} { set size {0.192 0.024} } else { set size {0.024 0.192} }
    place_pin -pin_name $name -layer $layer -location $at -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

set ingress [port_bits in_valid in_ready in_last in_bytes* in_flow* in_data*]
set pitch   [expr {floor(($core_height - 2.0) / [llength $ingress] / 0.048) * 0.048}]
place_edge west $ingress [expr {$core_y0 + 1.0}] $pitch

# Egress pins are packed low on the east edge, beside the output stage
set egress [port_bits out_valid out_ready out_beat out_first out_last out_bytes* out_flow* out_data*]
set credit [port_bits cr_valid cr_count* cr_flow*]
set next [place_edge east $egress [expr {$core_y0 + 1.0}] 0.288]
place_edge east $credit [expr {$next + 4.8}] 0.48

set ring [port_bits ring_in_valid ring_in_data* ring_clk ring_rst_n ring_out_valid ring_out_data*]
place_edge north $ring [expr {$core_x1 - 1.0 - [llength $ring] * 0.384}] 0.384

set control [port_bits rst_n scan_en scan_in* scan_out*]
place_edge south $control [expr {$core_x0 + 1.0}] 0.96

# The clock enters at the middle of the east edge, above the credit pins, the
# nearest edge point to the registers' centroid (169, 121 um in run F15)
set die [$block getDieArea]
place_edge east clk [expr {floor(([um [$die yMin]] + [um [$die yMax]]) / 2 / 0.048) * 0.048}] 0

write_pin_placement $flow_reports/2_floorplan_pins.tcl

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows are cut around every macro by its halo, which is also the keep-out
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $::env(VT_FLAVORS) 0] \
  -endcap_master  TAPCELL_ASAP7_75t_[lindex $::env(VT_FLAVORS) 0] \
  -halo_width_x $halo -halo_width_y $halo

report_design_area
write_stage 2_floorplan.odb
