# ============================================================================
# eco.tcl : edits and repair on the routed database
# ============================================================================
source flow/open.tcl
set clock_tree_built 1
set input $::env(ECO_INPUT)
set eco_stage $::env(ECO_NAME)
open_stage $input {ss ff}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The input keeps the guides of the nets that the round before it released.
# Setup repair of the ECO revision crashed in both its rounds of run F12 in
# the resizer's calls into the global router (signal 11 in
# grt::GlobalRouter::getPinGridPositions and in addDirtyNet), whose nets
# would be only those that have guides; the guides are cleared so that no
# stale global route is taken. This stage's own global route writes the
# guides of the nets that it releases.
set stale_guides 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr stale_guides
    $net clearGuides
  }
}
utl::info FLW 117 "guides of $stale_guides nets of the input cleared"

# Parasitics from the routed wires, one rule set for both corners. The
# extraction runs in a session of its own (flow/extract.tcl), since it drops
# the router's patch wires from the database that it runs on.
proc extract {database spef} {
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) flow/extract.tcl >@ stdout 2>@ stderr
}

source flow/markers.tcl

proc timing_summary {label} {
  utl::info FLW 90 [format "%s: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance violators" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ----------------------------------------------------------------------------
# As routed
# ----------------------------------------------------------------------------
# Nets that repair changes get placement estimates, and every other net keeps
# its extracted parasitics: the estimate comes first, so that the resizer
# updates only the nets it touches, and the extraction is read over it.
# Global routes are not taken as the estimate here. Those that the
# incremental router rebuilds from a routed database miss pins (EST-0026),
# and repair on them stopped with RSZ-0074 as an estimate and GRT-0703 as an
# update; its incremental mode is opened around repair below only for the
# resizer's own calls into it.
estimate_parasitics -placement

set input_spef $flow_out/[file rootname $input].spef
extract $input $input_spef
foreach corner {ss ff} {
  read_spef -corner $corner $input_spef
}
# The port budgets count from the registers' mean clock arrival, which the
# constraints measure when they are read (at_mean_arrival), here before any
# parasitics. With ECO_REREAD_SDC at 1 they are read again on the
# extraction: the ECO revision's trial on run F12's base read +0.4 ps on
# out_ready in the flow and -20.3 ps in sign-off, whose reference register
# was clocked 20.9 ps later than the flow's. The extraction is read once
# more after them, since a load that the constraints set after it is timed
# wrongly until it is.
if {$::env(ECO_REREAD_SDC)} {
  read_constraints
  foreach corner {ss ff} {
    read_spef -corner $corner $input_spef
  }
}

set input_drc $flow_reports/[file rootname $input]_drc.rpt
set timing $flow_reports/${eco_stage}_timing.rpt
report_worst_slack -max  > $timing
report_worst_slack -min >> $timing
report_tns -max         >> $timing
report_tns -min         >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
timing_summary "as routed, [llength [marker_nets $input_drc]] nets at router markers"

# ----------------------------------------------------------------------------
# Edits and repair
# ----------------------------------------------------------------------------
# Each file in ECO_EDITS is sourced here in turn. With ECO_REPAIR at 1,
# repair follows at the margins ECO_SETUP_MARGIN_PS and ECO_MARGIN_PS: slew
# and capacitance, setup at
# SS, hold at FF.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc pin_boxes {bterm} {
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
set pins_before {}
foreach bterm [$block getBTerms] {
  dict set pins_before [$bterm getName] [pin_boxes $bterm]
}

# Unchanged cells stay where they are: they are locked for each legalization,
# and only new, resized and edited cells move.
proc legalize_changed {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement $::env(REPAIR_DISPLACEMENT)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The resizer's legalizer needs the placement grid first
legalize_changed $block $before

foreach edits $::env(ECO_EDITS) {
  utl::info FLW 91 "edits from $edits"
  source $edits
}

# A moved pin's net keeps the extracted parasitics of its old route until it
# is estimated again
set moved_pins {}
foreach bterm [$block getBTerms] {
  if {[dict get $pins_before [$bterm getName]] eq [pin_boxes $bterm]} continue
  lappend moved_pins $bterm
  if {[$bterm getNet] ne "NULL"} { est::estimate_parasitic_net [get_nets [[$bterm getNet] getName]] }
}
# Setup repair takes no buffer out: the unbuffer move's slew estimate
# crashed in the global router's pin grid (signal 11 in
# grt::GlobalRouter::getPinGridPositions from
# rsz::Resizer::makeBufferedNetGroute) on the ECO revision's moved egress
# pins in run F12, the stack of OpenROAD issue 8188. The base revision's
# rounds of F12 found no setup violation, so the move never ran there.
#
# The global router's incremental mode is opened before repair and closed
# after it. Left to the resizer, every setup move on a routed database
# crashed (signal 11 in grt::GlobalRouter::addDirtyNet from
# dbInst::swapMaster), in the ECO revision's rounds and in a session of a
# few commands on the routed base with the ECO revision's budgets, with or
# without extracted parasitics, with sizing alone, and with the pins not
# moved; opened first, the same session repaired -67.3 ps to +7.2 ps (17
# cells resized). The routes that it builds serve repair only: the released
# nets' guides come from the global route further down.
if {$::env(ECO_REPAIR)} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(ECO_MARGIN_PS)
  global_route -end_incremental
}
legalize_changed $block $before

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# Every net of a new, resized, moved or edited cell, of a moved pin, and at
# a marker of the router loses its wires, and the router lays only those.
set added 0
set changed 0
set released {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  } else {
    incr changed
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set released [$net getName] 1 }
  }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $added)}]
foreach bterm $moved_pins {
  if {[$bterm getNet] ne "NULL"} { dict set released [[$bterm getNet] getName] 1 }
}
# With the clock tree frozen (ECO_FROZEN_CLOCK, the ECO revision), a clock
# net at a marker keeps its wires and only the other net is laid again.
set from_markers 0
set clock_kept 0
foreach name [marker_nets $input_drc] {
  set net [$block findNet $name]
  if {$::env(ECO_FROZEN_CLOCK) && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    incr clock_kept
    continue
  }
  if {![dict exists $released $name]} { incr from_markers }
  dict set released $name 1
}
if {$clock_kept} {
  utl::info FLW 118 "$clock_kept frozen clock nets at markers keep their wires"
}
# With ECO_MARKER_CARRY at 1 (the ECO revision), a net that stands at a
# marker in two rounds in turn is laid with its partners of both: run F13e's
# last rounds laid net20100 again five times, each time to a corner spacing
# on M2 against the one of _018965_ and _018998_ that the round before had
# not laid. ECO_PREVIOUS_DRC is the report of the round before's input
# (empty or unset in a first round).
if {$::env(ECO_MARKER_CARRY) && [info exists ::env(ECO_PREVIOUS_DRC)] && $::env(ECO_PREVIOUS_DRC) ne ""} {
  if {![file exists $::env(ECO_PREVIOUS_DRC)]} {
    utl::error FLW 129 "report of the round before $::env(ECO_PREVIOUS_DRC) is missing"
  }
  set carried 0
  foreach name [marker_partners $input_drc $::env(ECO_PREVIOUS_DRC)] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ($::env(ECO_FROZEN_CLOCK) && [$net getSigType] eq "CLOCK")} continue
    if {![dict exists $released $name]} { incr from_markers; incr carried }
    dict set released $name 1
  }
  utl::info FLW 128 "$carried nets laid again with a partner of the round before"
}
foreach name [dict keys $released] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Guides for the released nets. The router keeps the wires of every other
# net and lays only these.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUSTMENT_M3)
global_route -congestion_iterations 100 -congestion_report_file $flow_reports/${eco_stage}_congestion.rpt

set counts $flow_reports/${eco_stage}_cells.rpt
set handle [open $counts w]
puts $handle [format "%-28s %8d" "cells added"         $added]
puts $handle [format "%-28s %8d" "cells resized or moved" $changed]
puts $handle [format "%-28s %8d" "cells removed"       $removed]
puts $handle [format "%-28s %8d" "pins moved"          [llength $moved_pins]]
puts $handle [format "%-28s %8d" "nets routed again"   [dict size $released]]
puts $handle [format "%-28s %8d" "of them at markers only" $from_markers]
close $handle
utl::info FLW 92 "$added cells added, $changed resized or moved, $removed removed, [llength $moved_pins] pins moved, [dict size $released] nets to route"

timing_summary "repaired, placement estimates on changed nets"
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
check_placement -verbose -report_file_name $flow_reports/${eco_stage}_check.rpt
write_stage ${eco_stage}_placed.odb

set handle [open $flow_out/${eco_stage}_released.txt w]
puts $handle [join [dict keys $released] \n]
close $handle
