# ============================================================================
# port_clock_trim.tcl : port registers clocked early get a delay buffer, an
# ECO edit
# ============================================================================
# Sourced by flow/eco.tcl on the routed database, with extracted parasitics
# read and the cells as routed.
#
# The port budgets count from the mean clock arrival at the registers, and
# sign-off holds every register on a port path within 5% of the period
# (55.55 ps) of that mean at each corner. In run F11d one of 576,
# u_egress.g_slot[1].data[295]_reg, was 72.5 ps from it. The egress slot
# registers come early: at F12's clock-tree stage u_egress.g_slot[1].data[347]_reg
# was the earliest port register, 41.0 ps ahead of the register mean and
# 53.4 ps ahead of the port registers' mean at SS, on estimates. Each port
# register more than PORT_CLOCK_WINDOW_PS ahead of either mean at SS gets
# clock buffers of its own at its clock pin until it is within that window.
# Repair then settles the paths of the registers whose latency this changes.
# Registers late by more than the window are reported and left, since a
# clock cannot be made earlier by a buffer.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port_window $::env(PORT_CLOCK_WINDOW_PS)
set port_buffer [lindex $::env(CTS_BUFFERS) end]

proc port_clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# Registers on port paths: endpoints of paths from the data inputs, and
# startpoints of paths to the outputs
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set port_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_sources && [get_name $port] ni {rst_n ring_rst_n scan_en}} {
    lappend port_inputs $port
  }
}
set port_cells {}
foreach path [find_timing_paths -from $port_inputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} { dict set port_cells [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1 }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1000] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} { dict set port_cells [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1 }
}

# Means of the core clock's registers and of the port registers among them
set register_sum 0
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $::env(MACRO_MASTERS)} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
  set register_sum [expr {$register_sum + $arrival}]
  incr registers
}
set ports {}
set port_sum 0
foreach inst [dict keys $port_cells] {
  if {[$inst findITerm CLK] eq "NULL"} continue
  set clock_names {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] { lappend clock_names [get_name $clock] }
  if {"core_clk" ni $clock_names} continue
  set arrival [port_clock_arrival $inst]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
  lappend ports [list $inst $arrival]
  set port_sum [expr {$port_sum + $arrival}]
}
if {!$registers || ![llength $ports]} {
  utl::error FLW 114 "port clock trim: $registers registers and [llength $ports] port registers of core_clk with a clock arrival"
}
set register_mean [expr {$register_sum / $registers}]
set port_mean [expr {$port_sum / [llength $ports]}]
set target [expr {max($register_mean, $port_mean) - $port_window}]

set report [open $flow_reports/$::env(ECO_NAME)_port_clock_trim.rpt w]
puts $report [format "# %d port registers of %d; register mean %.1f ps, port register mean %.1f ps at SS; window %.1f ps" \
  [llength $ports] $registers $register_mean $port_mean $port_window]
puts $report [format "%-48s %10s %10s %8s" register "routed ps" "trimmed" buffers]
set trimmed 0
set late 0
foreach entry [lsort -real -index 1 $ports] {
  lassign $entry inst arrival
  if {$arrival > min($register_mean, $port_mean) + $port_window} {
    incr late
    puts $report [format "%-48s %10.1f %10s %8s" [$inst getName] $arrival late -]
    continue
  }
  if {$arrival >= $target} continue
  set name [string map {\\ "" . _ \[ _ \] _} [$inst getName]]
  set clock_iterm [$inst findITerm CLK]
  set box [$clock_iterm getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set added 0
  while {$added < 4 && [port_clock_arrival $inst] < $target} {
    set old [$clock_iterm getNet]
    insert_buffer -buffer_cell $port_buffer -load_pins [get_pins [$inst getName]/CLK] -location $location \
      -buffer_name clkport_${added}_$name -net_name clkportnet_${added}_$name
    est::estimate_parasitic_net [get_nets [$old getName]]
    est::estimate_parasitic_net [get_nets [[$clock_iterm getNet] getName]]
    incr added
  }
  incr trimmed
  puts $report [format "%-48s %10.1f %10.1f %8d" [$inst getName] $arrival [port_clock_arrival $inst] $added]
}
close $report
utl::info FLW 115 [format "port clocks: %d registers of %d trimmed to within %.1f ps, %d late beyond it (means %.1f and %.1f ps)" \
  $trimmed [llength $ports] $port_window $late $register_mean $port_mean]
