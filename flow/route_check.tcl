# ============================================================================
# route_check.tcl : rule check of an ECO route around the nets it laid
# ============================================================================
# An ECO route holds the wires of every net that it does not lay as special
# wires, and the router judges end-of-line and corner rules against special
# wires otherwise than against regular ones: run F12's last route reported
# no violation, and its database, read back with every net regular, had ten
# (M5 end-of-line and spacing, M4 corner spacing) at four places, each
# between a net that a round laid and one that it held. This session reads
# the written database, where every net is regular again, and runs the
# router's rule check over the tiles that the laid nets cross. Markers
# between two signal nets, one of them laid in this round, are written to
# CHECK_REPORT in the router's format, so that the next round lays both nets
# again. Markers of one net alone, or against the supply, are the router's
# own to judge and are only counted.
#
# CHECK_DB: database under FLOW_OUT; CHECK_NETS: file of the laid nets, or
# "all";
# CHECK_REPORT: report; CHECK_TILE_UM: tile size.
source flow/open.tcl
read_db $::env(FLOW_OUT)/$::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tile  [expr {int($::env(CHECK_TILE_UM) * $dbu)}]
set halo  [expr {int(1.0 * $dbu)}]

# CHECK_NETS "all" takes every routed signal net as laid: the whole die is
# checked, and every marker between two signal nets is kept
set laid {}
if {$::env(CHECK_NETS) eq "all"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set laid [$net getName] 1
  }
} else {
  set handle [open $::env(CHECK_NETS)]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name ne ""} { dict set laid $name 1 }
  }
  close $handle
}

# Tiles that the laid nets' wires cross
set tiles {}
set iterator [odb::new_dbWirePathItr]
set path     [odb::new_dbWirePath]
set segment  [odb::new_dbWirePathShape]
set missing 0
foreach name [dict keys $laid] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { incr missing; continue }
  if {[$net getWire] eq "NULL"} continue
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $segment]} {
      set shape [odb::dbWirePathShape_shape_get $segment]
      for {set x [expr {([$shape xMin] - [$die xMin]) / $tile}]} \
          {$x <= ([$shape xMax] - [$die xMin]) / $tile} {incr x} {
        for {set y [expr {([$shape yMin] - [$die yMin]) / $tile}]} \
            {$y <= ([$shape yMax] - [$die yMin]) / $tile} {incr y} {
          dict set tiles $y $x 1
        }
      }
    }
  }
}
if {$missing} {
  utl::error FLW 120 "$missing laid nets are not in $::env(CHECK_DB)"
}

# One check box for each tile row, from its first to its last tile crossed,
# with a halo: each call of the check reads the design again (about ten
# seconds), so fewer and longer boxes take less time than one box a tile
set boxes {}
foreach y [lsort -integer [dict keys $tiles]] {
  set xs [lsort -integer [dict keys [dict get $tiles $y]]]
  lappend boxes [list \
    [expr {max([$die xMin], [$die xMin] + [lindex $xs 0] * $tile - $halo)}] \
    [expr {max([$die yMin], [$die yMin] + $y * $tile - $halo)}] \
    [expr {min([$die xMax], [$die xMin] + ([lindex $xs end] + 1) * $tile + $halo)}] \
    [expr {min([$die yMax], [$die yMin] + ($y + 1) * $tile + $halo)}]]
}
utl::info FLW 121 "[dict size $laid] laid nets cross [llength $boxes] check boxes"

# Each box's markers, kept once each
set kept {}
set own 0
set supply 0
set index 0
foreach box $boxes {
  incr index
  set part $::env(CHECK_REPORT).box$index
  file delete -force $part
  drt::check_drc -output_file $part -box $box
  if {![file exists $part]} {
    utl::error FLW 122 "the rule check wrote no report for box $box"
  }
  set handle [open $part]
  set text [read $handle]
  close $handle
  file delete -force $part
  set type ""
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^\s*violation type:\s*(.*\S)} $line match type]} {
      set nets {}
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line match sources]} {
      set nets [lsort -unique [lmap {m name} [regexp -all -inline {net:(\S+)} $sources] {set name}]]
      continue
    }
    if {![regexp {^\s*bbox = (.*) on Layer (\S+)} $line match where layer]} {
      if {[string trim $line] ne ""} {
        utl::error FLW 123 "unparsed line of the rule check: $line"
      }
      continue
    }
    set signals [lmap name $nets { if {$name in {VDD VSS}} continue; set name }]
    set mine [lmap name $signals { if {![dict exists $laid $name]} continue; set name }]
    if {[llength $signals] < [llength $nets]} {
      incr supply
    } elseif {[llength $signals] < 2 || ![llength $mine]} {
      incr own
    } else {
      dict set kept [list $type $layer $where] $signals
    }
  }
}

set handle [open $::env(CHECK_REPORT).partial w]
dict for {key nets} $kept {
  lassign $key type layer where
  puts $handle "violation type: $type"
  puts $handle "\tsrcs: [join [lmap name $nets {format net:%s $name}] { }]"
  puts $handle "\tbbox = $where on Layer $layer"
}
close $handle
file rename -force $::env(CHECK_REPORT).partial $::env(CHECK_REPORT)
utl::info FLW 124 "[dict size $kept] markers between a laid net and another signal net; $own of one net or against held nets only, $supply against the supply (the router's own to judge)"
