# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
source flow/open.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target_utilization 0.56
set utilization_window 0.01
set target_aspect      1.2
set aspect_window      0.01
set signal_top_layer   M7
set power_layers       {M8 M9}
set scan_chains        8
set ring_chain         7

set results {}
proc judge {item passed detail} {
  lappend ::results [list $item $passed]
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

# Scan database: utilization as sized, with the scan twins and before repair
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $flow_out/2_scan.odb
set floorplan [[$floorplan_db getChip] getBlock]

read_db $flow_out/4_place.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# A case file may perturb the database or the settings, to show a failure
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
  puts "case  $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}

set core [$block getCoreArea]
set die  [$block getDieArea]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set sized 0.0
set taps  0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set taps [expr {$taps + $area}]
  } else {
    set sized [expr {$sized + $area}]
  }
}
set floorplan_core [[$floorplan getCoreArea] area]
set core_area [expr {$floorplan_core / double($dbu * $dbu)}]
set utilization [expr {$sized / $core_area}]
judge utilization [expr {abs($utilization - $target_utilization) <= $utilization_window
                         && $::env(CORE_UTILIZATION) == $target_utilization}] \
  [format "%.2f%% of %.0f um2 by cells and macros, %.2f%% with taps, setting %s" \
    [expr {100 * $utilization}] $core_area [expr {100 * ($sized + $taps) / $core_area}] \
    $::env(CORE_UTILIZATION)]

set aspect [expr {double([$core dx]) / [$core dy]}]
judge aspect [expr {abs($aspect - $target_aspect) <= $aspect_window
                    && $::env(ASPECT_RATIO) == $target_aspect}] \
  [format "core %.2f x %.2f um, %.3f to 1" [um [$core dx]] [um [$core dy]] $aspect]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set buffers {}
set tables  {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend buffers $inst }
    fakeram7_256x32 { lappend tables $inst }
  }
}
judge macro_count [expr {[llength $buffers] == 16 && [llength $tables] == 7}] \
  "[llength $buffers] fakeram_256x128, [llength $tables] fakeram7_256x32"

# Upright in two rows against the north and south core edges
set edge_tolerance [expr {round(0.3 * $dbu)}]
set north {}
set south {}
set bad {}
foreach inst $buffers {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY MX R180}} { lappend bad "[$inst getName] [$inst getOrient]" }
  if {[$core yMax] - [$box yMax] <= $edge_tolerance} {
    lappend north $inst
  } elseif {[$box yMin] - [$core yMin] <= $edge_tolerance} {
    lappend south $inst
  } else {
    lappend bad "[$inst getName] off both rows"
  }
}
judge buffer_rows [expr {![llength $bad] && [llength $north] == 8 && [llength $south] == 8}] \
  "[llength $north] north, [llength $south] south [join $bad {, }]"

# Facing pairs: in each row, pins face east then west, pair by pair from the
# west, and each column of two pairs holds the four banks of one slice
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}
set bad {}
foreach row [list $north $south] {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  foreach {left right} $row {
    if {$right eq ""} {
      lappend bad "[$left getName] has no partner"
      continue
    }
    set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
      lappend bad "[$left getName] and [$right getName] do not face"
    }
    if {abs($gap - $::env(BUF_CHANNEL)) > 0.1} {
      lappend bad [format "%s channel %.2f um" [$left getName] $gap]
    }
  }
}
set columns {}
foreach inst $buffers {
  regexp {slice\D*(\d+)} [$inst getName] -> slice
  dict lappend columns $slice [[$inst getBBox] xMin]
}
dict for {slice positions} $columns {
  set positions [lsort -integer -unique $positions]
  if {[llength $positions] != 2} { lappend bad "slice $slice spans [llength $positions] macro positions" }
}
judge buffer_pairs [expr {![llength $bad]}] [join $bad {, }]

set first_buffer [tcl::mathfunc::min {*}[lmap inst $buffers {[$inst getBBox] xMin}]]
set bad {}
foreach inst $tables {
  if {[[$inst getBBox] xMax] > $first_buffer} { lappend bad [$inst getName] }
  if {[$inst getOrient] ni {R0 MY MX R180}} { lappend bad "[$inst getName] [$inst getOrient]" }
}
judge table_macros [expr {![llength $bad]}] "west of the cell buffer [join $bad {, }]"

# No standard cell inside a macro's halo
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro [concat $buffers $tables] {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      break
    }
  }
}
judge macro_halos [expr {!$intruders && $halo > 0}] \
  "$intruders cells within $::env(MACRO_HALO) um of a macro"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_edge {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

set sides {
  in_*       west
  out_*      east
  cr_*       east
  ring_*     north
  clk        east
  rst_n      south
  scan_*     south
}
set bad {}
set order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set expected $side; break }
  }
  set edge [port_edge $bterm]
  if {$edge ne $expected} { lappend bad "$name $edge" }
  if {$expected eq "south" && [[$bterm getBBox] xMax] > [$core xMin] + [$core dx] / 2} {
    lappend bad "$name east of the middle"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set box [$bterm getBBox]
    set along [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
    dict lappend order $bus [list $bit $along]
  }
}
dict for {bus bits} $order {
  set positions [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  if {$positions ne [lsort -integer $positions]} { lappend bad "$bus out of bit order" }
}
judge pin_sides [expr {![llength $bad]}] [join [lrange $bad 0 9] {, }]

# ----------------------------------------------------------------------------
# Egress output stage
# ----------------------------------------------------------------------------
# Trace each egress output back through buffers and inverters to its flop
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}
# The corner lies east of the cell buffer and beside its south row
set corner_x [tcl::mathfunc::max {*}[lmap inst $buffers {[$inst getBBox] xMax}]]
set corner_y [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
set outside {}
set flops 0
foreach bterm [$block getBTerms] {
  if {![string match out_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set inst [driver_of [$bterm getNet]]
  while {$inst ne "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    set inst [driver_of [[input_of $inst] getNet]]
  }
  if {$inst eq "NULL" || ![regexp {^S?DFF?} [[$inst getMaster] getName]]} continue
  incr flops
  set box [$inst getBBox]
  if {[$box xMin] < $corner_x || [$box yMax] > $corner_y} { lappend outside [$inst getName] }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [[$blockage getBBox] yMin] == [$core yMin]} { incr soft }
}
judge egress_corner [expr {$flops > 0 && ![llength $outside] && $soft}] \
  "[expr {$flops - [llength $outside]}] of $flops output flops in the south-east corner, $soft free strip along the south edge"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set bad {}
if {$::env(MAX_ROUTING_LAYER) ne $signal_top_layer} { lappend bad "signals up to $::env(MAX_ROUTING_LAYER)" }
if {$::env(POWER_LAYERS) ne $power_layers} { lappend bad "power mesh on $::env(POWER_LAYERS)" }
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ni $power_layers} { lappend bad "[$bterm getName] pin on [[$box getTechLayer] getName]" }
      } elseif {$level > $top_signal} {
        lappend bad "[$bterm getName] pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
set mesh {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    foreach wire [$net getSWires] { lappend bad "[$net getName] has special wires" }
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) > 10 * $dbu} {
        dict set mesh [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach layer $power_layers {
  if {![dict exists $mesh $layer]} { lappend bad "no power straps on $layer" }
}
judge layers [expr {![llength $bad]}] \
  "signals M1 to $::env(MAX_ROUTING_LAYER), power straps on [lsort [dict keys $mesh]] [join [lrange $bad 0 5] {, }]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Full scan: every flop is a scan flop or has a scan twin of the same size
set plain 0
set scan  0
set other {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_} $master]} {
    incr plain
  } elseif {[regexp {^SDFH} $master]} {
    incr scan
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend other $master
  }
}
judge scan_flops [expr {![llength $other]}] \
  "$plain flops with a scan twin, $scan scan flops [join [lsort -unique $other] {, }]"

set stitched 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"
      && [llength [[$bterm getNet] getITerms]]} { incr stitched }
}
if {!$scan || !$stitched} {
  judge scan_chains 0 "scan chains are not stitched yet: $scan scan flops, $stitched of $scan_chains scan inputs connected"
} else {
  # Each chain runs from scan_in[i] to scan_out[i] in one clock domain, the
  # core chains within two flops of each other, and no chain ends on a
  # synchronizer's first stage
  set bad {}
  set covered 0
  set lengths {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    lassign [trace_scan_chain $block $index] end members
    if {$end ne "scan_out\[$index\]"} { lappend bad "chain $index ends at '$end'" }
    incr covered [llength $members]
    if {$index != $ring_chain} { lappend lengths [llength $members] }
    foreach inst $members {
      set ring [expr {[clock_port $inst] eq "ring_clk"}]
      if {($index == $ring_chain) != $ring} { lappend bad "chain $index holds [$inst getName]" }
    }
    if {[regexp {first_stage|reset_sync\.stage\\\[0\\\]} [[lindex $members end] getName]]} {
      lappend bad "chain $index ends on [[lindex $members end] getName]"
    }
  }
  if {$covered != $scan} { lappend bad "$covered of $scan scan flops on chains" }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    lappend bad "core chains of $lengths flops"
  }
  judge scan_chains [expr {![llength $bad]}] [join [concat [list "lengths [join $lengths /]"] [lrange $bad 0 5]] {, }]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# An item that fails but stands in tb/pending as floorplan-ITEM is open,
# not failed. A listed item that passes fails, so that its row is removed.
set pending {}
if {[file exists tb/pending]} {
  set handle [open tb/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan-(\S+)\s} $line -> item]} { lappend pending $item }
  }
  close $handle
}

set failed 0
set open 0
foreach result $results {
  lassign $result item passed
  set listed [expr {$item in $pending}]
  if {$passed && $listed} {
    puts "FAIL  $item passes but is listed as floorplan-$item in tb/pending"
    incr failed
  } elseif {!$passed && $listed} {
    puts "OPEN  $item is listed in tb/pending"
    incr open
  } elseif {!$passed} {
    incr failed
  }
}
puts "open: $open items listed in tb/pending"
puts "floorplan: [expr {[llength $results] - $failed - $open}] passed, $failed failed"
if {$failed} { exit 1 }
