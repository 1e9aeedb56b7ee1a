# ============================================================================
# eco_route.tcl : routing, extraction and timing after the ECO
# ============================================================================
source flow/open.tcl
set clock_tree_built 1
set eco_stage  $::env(ECO_NAME)
set eco_routed $::env(ECO_ROUTED)
open_stage ${eco_stage}_placed.odb {ss ff}
source flow/markers.tcl

set block [ord::get_db_block]

set handle [open $flow_out/${eco_stage}_released.txt]
set released [split [string trim [read $handle]] \n]
close $handle

proc marker_count {report} {
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# ----------------------------------------------------------------------------
# Routed nets are held as special nets
# ----------------------------------------------------------------------------
# The router rips up and lays again every net in each of its workers, kept
# nets too. With their guides, track assignment lays a second route over the
# wires they have (run F7's ECO: 1,129,217 violations at 30% of its first
# pass); without them, the clock nets' non-default spacing and the pins that
# the router never gave access points failed (run F10's ECO: 4,946
# violations after the first pass, 3,097 after the second, 1,790 of them on
# kept clock nets, then DRT-1231 at a pin of a kept net). The router reads
# only the special wires of a special net, and routes none, so each kept net
# gets a copy of its wires as special wires for the route and is made a
# regular net again after it, with its own wires as they were. Its own wires
# are detached from it meanwhile, since the router's write-back destroys the
# wires of every net that it finds with any.
set iterator [odb::new_dbWirePathItr]
set path     [odb::new_dbWirePath]
set segment  [odb::new_dbWirePathShape]
proc hold_net {net} {
  global iterator path segment
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $segment]} {
      set shape [odb::dbWirePathShape_shape_get $segment]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          utl::error FLW 98 "[$net getName]: a via that is not a technology via"
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
        continue
      }
      # A special wire is read as a centre line and a width, with the ends
      # as drawn (shape type other than NONE), so its width is the even side
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      if {$dy % 2 == 0 && ($dx >= $dy || $dx % 2)} {
        set direction 1
      } elseif {$dx % 2 == 0} {
        set direction 2
      } else {
        utl::error FLW 99 "[$net getName]: a shape with two odd sides"
      }
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] COREWIRE $direction
    }
  }
  set wire [$net getWire]
  $wire detach
  dict set ::held_wires $net $wire
  $net setSpecial
  $net clearGuides
}
proc release_hold {net} {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 101 "[$net getName]: the router wrote wires for a held net"
  }
  [dict get $::held_wires $net] attach $net
}
proc wire_size {nets} {
  set size 0
  foreach net $nets { incr size [[dict get $::held_wires $net] count] }
  return $size
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router computes pin access only for cells on the nets it lays. Should
# it stop with DRT-1231 at a pin, the held nets of that pin's cell become
# regular nets again, with their wires, and the router runs again.
proc route_released {released drc} {
  global block held_wires
  set to_route {}
  foreach name $released { dict set to_route $name 1 }
  set held {}
  set held_wires {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $to_route [$net getName]]} continue
    hold_net $net
    lappend held $net
  }
  set held_size [wire_size $held]
  utl::info FLW 93 "[llength $released] nets to route, [llength $held] routed nets held"

  # The access points that the detailed route stored are cleared, and the
  # router computes them again for every cell. Kept, they crashed its
  # write-back (signal 11 in dbITerm::setAccessPoint, run F11c's first ECO
  # route and a 20-net trial on its database); cleared, the trial wrote back.
  set patterns 1
  foreach inst [$block getInsts] { set patterns [expr {max($patterns, [$inst getPinAccessIdx] + 1)}] }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      for {set index 0} {$index < $patterns} {incr index} { $master clearPinAccess $index }
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
  }

  set attempt 0
  while 1 {
    incr attempt
    utl::teeStringBegin
    set failed [catch {
      detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
        -output_drc $drc -drc_report_iter_step 1 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break

    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
      utl::error FLW 94 "detailed route stopped on attempt $attempt: $message"
    }
    foreach {match pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set index [lsearch -exact $held $net]
        if {$index < 0} continue
        release_hold $net
        lappend ::laid [$net getName]
        set held [lreplace $held $index $index]
        set held_size [wire_size $held]
      }
      utl::info FLW 95 "attempt $attempt: $pin has no access point, the held nets of its cell released"
    }
  }

  foreach net $held { release_hold $net }
  set size 0
  foreach net $held { incr size [[$net getWire] count] }
  if {$size != $held_size} {
    utl::error FLW 100 "the held nets' wires changed in the route"
  }
}

# Nets at the markers that this route leaves are released by the next ECO
# stage, which lays them from guides of a session of its own. Laying them
# again here, from a global route in this session after the detailed route,
# stopped with DRT-0218 (guides that miss the pins) in run F11e.
set drc $flow_reports/${eco_routed}_drc.rpt
set rounds 0
set laid $released
if {[llength $released]} {
  incr rounds
  route_released $released $drc
}

# The nets that this route laid, for the rule check that follows it
# (flow/route_check.tcl, in a session of its own on the database written)
set handle [open $flow_out/${eco_routed}_laid.txt.partial w]
puts $handle [join [lsort -unique $laid] \n]
close $handle
file rename -force $flow_out/${eco_routed}_laid.txt.partial $flow_out/${eco_routed}_laid.txt

if {$rounds} {
  set markers [marker_count $drc]
} else {
  set markers [marker_count $flow_reports/[file rootname $::env(ECO_INPUT)]_drc.rpt]
}
utl::info FLW 96 "$markers markers left"
report_design_area
write_stage ${eco_routed}.odb

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
# Extraction drops the router's patch wires from the database it runs on,
# so it runs in a session of its own on the database just written.
exec env EXTRACT_DB=${eco_routed}.odb EXTRACT_SPEF=$flow_out/${eco_routed}.spef \
  openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {ss ff} {
  read_spef -corner $corner $flow_out/${eco_routed}.spef
}
# Port budgets measured on the extraction, as in flow/eco.tcl
if {$::env(ECO_REREAD_SDC)} {
  read_constraints
  foreach corner {ss ff} {
    read_spef -corner $corner $flow_out/${eco_routed}.spef
  }
}

set timing $flow_reports/${eco_stage}_timing.rpt
set handle [open $timing a]
puts $handle "\nAfter the ECO's route"
close $handle
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns -max         >> $timing
report_tns -min         >> $timing
report_clock_skew       >> $timing
report_checks -path_delay max -scenes ss -group_path_count 10 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing
report_checks -path_delay min -scenes ff -group_path_count 10 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
utl::info FLW 97 [format "after the ECO: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance violators, %d router markers" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $markers]
