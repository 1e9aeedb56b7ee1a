# ============================================================================
# sram_clock_repeat.tcl : repeaters on the SRAMs' clock nets, an ECO edit
# ============================================================================
# Sourced by flow/eco.tcl on the routed database, with extracted parasitics
# read and the cells as routed.
#
# Each SRAM's own clock buffer stands at its tap on the register tree, near
# the die's centre, and drives the SRAM at the die's edge over 150 to 260 um
# of wire (run F10: routed on M4 to M7). After extraction the far end of
# that wire, the input of the first trim buffer, read up to 0.377 ns of
# slew at SS against the kit's 0.32 ns; placement and global-route estimates
# did not show it. A repeater goes every SRAM_CLOCK_REPEAT_UM along the
# straight line from the clock buffer to the net's load. The repeaters bring
# the SRAM's clock earlier, and trim buffers at the SRAM pin, as at global
# route, then bring it back to within half a buffer's delay of its routed
# arrival, so that the SRAM's paths keep the timing they were repaired for.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set buffer_cell [lindex $::env(CTS_BUFFERS) end]

proc sram_clock_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The new buffer drives the load's new net; both nets get estimates, since
# the extracted parasitics of the old net still hold its whole route
proc sram_clock_insert {load location name} {
  set old [$load getNet]
  set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  insert_buffer -buffer_cell $::buffer_cell -load_pins $pin -location $location \
    -buffer_name $name -net_name ${name}_net
  est::estimate_parasitic_net [get_nets [$old getName]]
  est::estimate_parasitic_net [get_nets [[$load getNet] getName]]
  return [[[$load getNet] getFirstOutput] getInst]
}

set report [open $flow_reports/$::env(ECO_NAME)_sram_clock_repeat.rpt w]
puts $report [format "%-44s %8s %9s %10s %10s %10s %6s" \
  SRAM "wire um" repeaters "routed ps" "repeated" "trimmed" trim]
set repeaters 0
set trims 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name   [string map {\\ "" . _ \[ _ \] _} [$inst getName]]
  set driver [$block findInst clkbuf_$name]
  if {$driver eq "NULL"} {
    utl::error FLW 110 "[$inst getName] has no clock buffer clkbuf_$name"
  }
  set net   [[$driver findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 111 "[$net getName] has [llength $loads] loads, one expected"
  }
  set load [lindex $loads 0]
  lassign [sram_clock_centre [$driver findITerm Y]] x0 y0
  lassign [sram_clock_centre $load] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {int($length / $::env(SRAM_CLOCK_REPEAT_UM))}]

  set clock_pin [get_pins [$inst getName]/clk]
  set routed [get_property $clock_pin arrival_max_rise]

  # From the load back to the driver, each repeater driving the one after it
  for {set k $count} {$k >= 1} {incr k -1} {
    set fraction [expr {double($k) / ($count + 1)}]
    set location [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    set buffer [sram_clock_insert $load $location clkrep_${k}_$name]
    set load [$buffer findITerm A]
    incr repeaters
  }
  set repeated [get_property $clock_pin arrival_max_rise]

  # Trim buffers stand 2 um west of the macro, by its clock pin
  set x [expr {[[$inst getBBox] xMin] / double($dbu) - 2.0}]
  set y [expr {[[[$inst findITerm clk] getBBox] yMin] / double($dbu)}]
  set added 0
  while {$added < 12 && $routed - [get_property $clock_pin arrival_max_rise] > $::env(SRAM_CLOCK_BUFFER_PS) / 2.0} {
    sram_clock_insert [$inst findITerm clk] [list $x $y] clkecotrim_${added}_$name
    incr added
    incr trims
  }
  puts $report [format "%-44s %8.1f %9d %10.1f %10.1f %10.1f %6d" [$inst getName] $length $count \
    $routed $repeated [get_property $clock_pin arrival_max_rise] $added]
}
close $report
utl::info FLW 112 "SRAM clocks: $repeaters repeaters every $::env(SRAM_CLOCK_REPEAT_UM) um, $trims trim buffers"
