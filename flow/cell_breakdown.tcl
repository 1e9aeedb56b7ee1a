# ============================================================================
# cell_breakdown.tcl : synthesized cells of khadi_qm by unit
# ============================================================================
yosys -import

# The flow's own synthesis, which leaves the flat netlist in memory. Flatten
# keeps each unit's instance name as the prefix of its cells' names, public
# (u_queue.x) and private ($flatten\u_queue.$abc$...) alike.
source [file join [file dirname [info script]] synth.tcl]

set report $reports/cell_breakdown.rpt
set listing $out_dir/cell_breakdown.list

# Names of the cells in a selection
proc cell_names {selection} {
  global listing
  tee -q -o $listing select -list {*}$selection
  set handle [open $listing r]
  set names {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^[^/ ]+/(.+)$} [string trim $line] -> name]} { lappend names $name }
  }
  close $handle
  return $names
}

# Unit instance of a cell, or top for cells outside every unit
proc unit_of {name} {
  regsub {^\$flatten\\} $name {} name
  regsub {^\\} $name {} name
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} { return $unit }
  return top
}

# ----------------------------------------------------------------------------
# Units before flatten
# ----------------------------------------------------------------------------
# The first list in the hierarchy section of the units report gives each
# unit's cells with its macros. The second list counts instances.
set module_of [dict create]
set before [dict create]
set handle [open $reports/1_synth_units.rpt r]
set in_hierarchy 0
foreach line [split [read $handle] \n] {
  if {[string match {*=== design hierarchy ===*} $line]} { set in_hierarchy 1 }
  if {$in_hierarchy && [regexp "^\\s*(\\d+)\\s+\\S+\\s+(\\w+)\\\$$top\\.(\\w+)\\s*$" $line -> count module unit]
      && ![dict exists $before $unit]} {
    dict set module_of $unit $module
    dict set before $unit $count
  }
  if {$in_hierarchy && ![info exists design_before] && [regexp "^\\s*(\\d+)\\s+\\S+\\s+$top\\s*$" $line -> count]} {
    set design_before $count
  }
}
close $handle
if {[dict size $before] == 0 || ![info exists design_before]} {
  error "no design hierarchy in $reports/1_synth_units.rpt"
}

# ----------------------------------------------------------------------------
# Flat netlist by unit
# ----------------------------------------------------------------------------
set units [concat [dict keys $before] top]
foreach unit $units {
  foreach kind {cells flops gates macros} { set tally($unit,$kind) 0 }
}
foreach {kind selection} {
  cells  {t:* t:fakeram* %d}
  flops  {t:DFF*}
  gates  {t:ICG*}
  macros {t:fakeram*}
} {
  foreach name [cell_names $selection] {
    set unit [unit_of $name]
    if {![info exists tally($unit,$kind)]} { error "cell $name of unknown unit $unit" }
    incr tally($unit,$kind)
  }
}

foreach kind {cells flops gates macros} {
  set sum($kind) 0
  foreach unit $units { incr sum($kind) $tally($unit,$kind) }
}
set total $sum(cells)

# ----------------------------------------------------------------------------
# Occupancy counters
# ----------------------------------------------------------------------------
# The counters, their gates and the two occupancy registers are deleted, and
# opt_clean then drops every cell that served only them: the write decoder
# and values, and the read multiplexer with its decoder. Logic in other units
# that reads the registers stays, undriven, so it is not counted here.
select -set occupancy_state c:u_queue.g_occupancy* \
  c:u_queue.admit_occupancy*_reg c:u_queue.served_occupancy*_reg \
  c:u_queue.served_flow*_reg c:u_queue.free_pending_reg
set state_flops [llength [cell_names {@occupancy_state t:DFF* %i}]]
set state_gates [llength [cell_names {@occupancy_state t:ICG* %i}]]
yosys delete @occupancy_state
opt_clean
set occupancy [expr {$total - [llength [cell_names {t:* t:fakeram* %d}]]}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc share {count total} { return [format %.1f%% [expr {100.0 * $count / $total}]] }

set handle [open $report w]
puts $handle "Standard cells of the flat synthesized netlist by unit (macros aside)"
puts $handle ""
set format "%-20s %-16s %9s %9s %8s %8s %7s %7s"
puts $handle [format $format Unit Module Flat Share Flops Gates Macros Before]
set sum_before 0
foreach unit $units {
  set cells $tally($unit,cells)
  set macros $tally($unit,macros)
  if {$unit eq "top"} {
    set module $top
    set unit_before [expr {$design_before - [tcl::mathop::+ {*}[dict values $before]]}]
  } else {
    set module [dict get $module_of $unit]
    set unit_before [expr {[dict get $before $unit] - $macros}]
  }
  incr sum_before $unit_before
  puts $handle [format $format $unit $module $cells [share $cells $total] \
                  $tally($unit,flops) $tally($unit,gates) $macros $unit_before]
}
puts $handle [format $format Total "" $total 100.0% $sum(flops) $sum(gates) $sum(macros) $sum_before]
puts $handle ""
puts $handle "Flat: the unit's cells in the flat netlist (1_synth.v)."
puts $handle "Before: its cells before flatten (1_synth_units.rpt) less its macros."
puts $handle "After flatten, opt_clean drops logic whose outputs no other unit reads, and insbuf"
puts $handle "adds buffers at the top where output ports share a net. The top row holds those"
puts $handle "buffers and the top's own ties."
puts $handle ""
puts $handle [format "Occupancy counters in u_queue: %d cells (%s of the flat netlist), of which %d flops and %d clock gates" \
                $occupancy [share $occupancy $total] $state_flops $state_gates]
close $handle
file delete $listing
