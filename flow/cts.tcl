# ============================================================================
# cts.tcl : core and ring clock trees, setup and hold repair
# ============================================================================
source flow/open.tcl
open_stage 4_place.odb {ss ff}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, whose insertion delay
# lands far from the registers'. The SRAM clock pins are taken off the clock
# net for the build and hung on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst findITerm clk] disconnect
  lappend srams $inst
}
utl::info FLW 80 "[llength $srams] SRAM clock pins taken off the clock net"

# ----------------------------------------------------------------------------
# Clock gates as leaf drivers
# ----------------------------------------------------------------------------
# Every clock gate drives its registers directly, with no buffer below it, so
# that a gated register is one cell deeper than an ungated one. The builder
# gave each gate a subtree of its own, two BUFx12 levels even for the seven
# flops of a credit word, and then padded the ungated registers by six delay
# buffers to match (run F15). A gate with more than CTS_GATE_GROUP registers,
# or whose registers spread over more than CTS_GATE_SPAN_UM, is copied once
# for every group, split by halves of their extent, and each
# copy stands at its group's centroid with the same clock, enable and test
# enable. Each gate is then sized by its load.
proc halves {pins limit span} {
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $limit && max($width, $height) <= $span} { return [list $pins] }
  if {[llength $pins] < 2} { return [list $pins] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $pins]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [halves [lrange $sorted 0 [expr {$middle - 1}]] $limit $span] [halves [lrange $sorted $middle end] $limit $span]]
}

proc centre {inst pins} {
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

proc sinks_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set copies 0
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  set groups [halves [sinks_of $gated] $::env(CTS_GATE_GROUP) [expr {$::env(CTS_GATE_SPAN_UM) * [$block getDbUnitsPerMicron]}]]
  centre $inst [lindex $groups 0]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$index"]
    foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    set net [odb::dbNet_create $block "[$gated getName]_part$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm [lindex $groups $index] {
      $iterm disconnect
      $iterm connect $net
    }
    centre $copy [lindex $groups $index]
    lappend gates $copy
    incr copies
  }
}
utl::info FLW 82 "$copies clock gate copies for groups of at most $::env(CTS_GATE_GROUP) registers within $::env(CTS_GATE_SPAN_UM) um"

# CTS_GATE_SIZES pairs a register count with the gate that drives it
set sizes [dict create]
foreach inst $gates {
  set count [llength [sinks_of [[$inst findITerm GCLK] getNet]]]
  foreach {limit master} $::env(CTS_GATE_SIZES) {
    if {$count <= $limit} break
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  dict incr sizes $master
}
utl::info FLW 130 "clock gates by size: [join [lmap {master count} $sizes {string cat $master : $count}] {, }]"
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The platform's clock wire figure (51 ohm/um) is for the lower layers, and
# the trees route from M4 up. M5's values give the builder a true delay.
# Only the port nets get a tree, so that no gated net is buffered again.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set micron [$block getDbUnitsPerMicron]
set roots {}
foreach port {clk ring_clk} { lappend roots [[[$block findBTerm $port] getNet] getName] }
lassign $::env(CTS_GATE_CLUSTER) gate_size gate_diameter
lassign $::env(CTS_REGISTER_CLUSTER) register_size register_diameter
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -clk_nets $roots -sink_clustering_enable -repair_clock_nets \
  -macro_clustering_size $gate_size -macro_clustering_max_diameter $gate_diameter \
  -sink_clustering_size $register_size -sink_clustering_max_diameter $register_diameter \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE_UM)

# ----------------------------------------------------------------------------
# Tree buffers sized by load
# ----------------------------------------------------------------------------
# The builder places one buffer size throughout. A tree buffer whose output
# slew passes the first limit of CTS_BUFFER_SIZES takes the next size up, in
# two passes, so that the heavy trunk and leaf nets stop setting the latest
# arrivals.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set resized [dict create]
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_} [$inst getName]]} continue
    set slew [get_property [get_pins [$inst getName]/Y] slew_max_rise]
    set rank [lsearch [dict values $::env(CTS_BUFFER_SIZES)] [[$inst getMaster] getName]]
    set index 0
    foreach {limit next} $::env(CTS_BUFFER_SIZES) {
      if {$rank >= 0 && $index >= $rank} break
      if {$slew > $limit} {
        $inst swapMaster [[ord::get_db] findMaster $next]
        dict incr resized $next
        break
      }
      incr index
    }
  }
  estimate_parasitics -placement
}
utl::info FLW 131 "tree buffers resized by load: [join [lmap {master count} $resized {string cat $master : $count}] {, }]"

# ----------------------------------------------------------------------------
# Registers on trunk nets
# ----------------------------------------------------------------------------
# The builder leaves the odd register on a net among tree buffers, where it
# is clocked a level early. It gets a leaf buffer now, as the edit round
# gives one to any that routing leaves there.
source flow/clock_trunk_sinks.tcl

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------
# The builder balances the tree by its structure only, and its leaves land
# up to 120 ps apart at SS. A leaf driver (clock gate or leaf buffer) whose
# latest register is more than CTS_SKEW_PS before the latest register of
# the tree gets a CTS_TRIM_BUFFER ahead of its clock input, in two passes.
# This narrows the skew without making any register later.
proc register_arrivals {} {
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_property [lindex $clocks 0] full_name] ne "core_clk"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
    dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

estimate_parasitics -placement
set trims 0
for {set pass 0} {$pass < 2} {incr pass} {
  set arrivals [register_arrivals]
  set floor [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $::env(CTS_SKEW_PS)}]
  set early {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input CLK
      set output GCLK
    } elseif {[regexp {^clkbuf_leaf_} [$inst getName]]} {
      set input A
      set output Y
    } else {
      continue
    }
    set latest ""
    foreach iterm [sinks_of [[$inst findITerm $output] getNet]] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $arrivals $name] && ($latest eq "" || [dict get $arrivals $name] > $latest)} {
        set latest [dict get $arrivals $name]
      }
    }
    if {$latest ne "" && $latest < $floor} { lappend early [list $inst $input] }
  }
  foreach entry $early {
    lassign $entry inst input
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(CTS_TRIM_BUFFER) -load_pins [get_pins [$inst getName]/$input] \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name clktrim_$trims -net_name clktrimnet_$trims
    incr trims
  }
  estimate_parasitics -placement
  utl::info FLW 132 [format "early leaves, pass %d: %d drivers below %.1f ps delayed" $pass [llength $early] $floor]
}

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own, hung on the net of the register
# tree that clocks it SRAM_CLOCK_ADVANCE_PS ahead of the registers' mean. The
# SRAM inputs need 50 ps of hold, which the advance gives them, and the 218 ps
# clock to output covers it on the SRAM outputs, whose paths to the registers
# gain it. The first choice counts the wire by distance and the second
# corrects it by the latency measured.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc ungated {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "clk"}] }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]

set total 0.0
set count 0
foreach pin [sta::all_registers -clock_pins] {
  if {![string match SDFH* [get_property [$pin instance] ref_name]]} continue
  if {[get_property [lindex [get_property $pin clocks] 0] full_name] ne "core_clk"} continue
  set total [expr {$total + [arrival $pin]}]
  incr count
}
set mean   [expr {$total / $count}]
set target [expr {$mean - $::env(SRAM_CLOCK_ADVANCE_PS)}]
utl::info FLW 83 [format "core registers: mean clock latency %.1f ps, SRAM target %.1f ps" $mean $target]

# Tree nets of the core clock ahead of any clock gate
set taps {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || ![ungated $net]} continue
  lassign [$driver getLocation] x y
  lappend taps [list $net $driver $x $y [arrival [get_pins [$driver getName]/Y]]]
}
if {![llength $taps]} {
  utl::error FLW 81 "no tree net of the core clock ahead of the clock gates"
}

# The tree is shallow, so the nets early enough for an SRAM stand near the
# die's middle, up to 250 um from its pin, and one buffer at the tap drove
# that wire in 260 ps (run F16). Each SRAM's branch is therefore a chain of
# buffers from the tap, at most SRAM_CLOCK_SPACING_UM apart, the last beside
# the pin, and its estimate counts the buffers.
proc chain_length {distance} {
  if {$distance <= $::env(SRAM_CLOCK_SPACING_UM)} { return 1 }
  return [expr {int(ceil($distance / $::env(SRAM_CLOCK_SPACING_UM))) + 1}]
}

proc choose_tap {pin goal} {
  global taps block
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach tap $taps {
    lassign $tap net driver x y latency
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
    set estimate [expr {$latency + [chain_length $distance] * $::env(SRAM_CLOCK_BUFFER_PS) \
                        + $::env(SRAM_CLOCK_WIRE_PS_UM) * $distance}]
    if {$best eq "" || abs($estimate - $goal) < $best_error} {
      set best $tap
      set best_error [expr {abs($estimate - $goal)}]
    }
  }
  return $best
}

set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set sram_buffers {}
foreach inst $srams {
  set name   [string map {\\ "" . _ \[ _ \] _} [$inst getName]]
  set clock  [odb::dbNet_create $block clknet_$name]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_$name]
  [$buffer findITerm Y] connect $clock
  [$inst findITerm clk] connect $clock
  $clock setSigType CLOCK
  lappend sram_buffers $inst $buffer
}

# The first buffer of a chain stands at the tap's driver, so that the tap
# net takes no long wire, and the SRAM's own buffer beside its pin, with the
# others at even steps between, first along x and then along y. A single
# buffer stands at the tap. A second hang of the same SRAM replaces its
# repeaters.
set repeaters [dict create]
proc hang {inst buffer tap} {
  global block repeaters leaf_master
  lassign $tap net driver x y
  if {[dict exists $repeaters $buffer]} {
    foreach repeater [dict get $repeaters $buffer] {
      set output [[$repeater findITerm Y] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $output
    }
  }
  set box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
  set count [chain_length $distance]
  set name [$buffer getName]
  set input $net
  set chain {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$count == 1 ? 0.0 : double($index - 1) / ($count - 1) * (abs($pin_x - $x) + abs($pin_y - $y))}]
    set step_x [expr {min($along, abs($pin_x - $x))}]
    set step_y [expr {$along - $step_x}]
    set at_x [expr {int($x + ($pin_x >= $x ? 1 : -1) * $step_x)}]
    set at_y [expr {int($y + ($pin_y >= $y ? 1 : -1) * $step_y)}]
    if {$index < $count} {
      set cell [odb::dbInst_create $block $leaf_master ${name}_repeat$index]
      set output [odb::dbNet_create $block ${name}_repeatnet$index]
      $output setSigType CLOCK
      [$cell findITerm Y] connect $output
      lappend chain $cell
    } else {
      set cell $buffer
    }
    [$cell findITerm A] disconnect
    [$cell findITerm A] connect $input
    $cell setLocation $at_x $at_y
    $cell setPlacementStatus PLACED
    if {$index < $count} { set input $output }
  }
  dict set repeaters $buffer $chain
}

foreach {inst buffer} $sram_buffers {
  hang $inst $buffer [choose_tap [$inst findITerm clk] $target]
}
detailed_placement
estimate_parasitics -placement

foreach {inst buffer} $sram_buffers {
  set error [expr {[arrival [get_pins [$inst getName]/clk]] - $target}]
  hang $inst $buffer [choose_tap [$inst findITerm clk] [expr {$target - $error}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# The chains were stitched by location before the tree existed. Neighbours
# on different leaf nets differ by tens of ps in clock arrival at FF, and
# their direct QN-to-SI hops then take hold buffers (6,880 of 11,016 in run
# F2). Each chain keeps its flops and is stitched again with the flops of
# one leaf net side by side, leaves in the order in which the old chain
# first reaches them, reordered by clock arrival within short runs. A
# synchronizer's first stage moves with the flop that follows it, which is
# its second stage.
proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc first_stage {inst} {
  set name [$inst getName]
  return [expr {[regexp {\.first_stage(\\\[\d+\\\])?_reg$} $name] || [regexp {reset_sync\.stage\\\[0\\\]_reg$} $name]}]
}

estimate_parasitics -placement
set moved 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  lassign [trace_scan_chain $block $index] end flops inversions
  if {$end ne "scan_out\[$index\]"} {
    utl::error FLW 84 "chain $index ends at '$end' before restitching"
  }

  set groups [dict create]
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set inst [lindex $flops $position]
    set unit [list $inst]
    if {[first_stage $inst]} {
      incr position
      lappend unit [lindex $flops $position]
    }
    dict lappend groups [leaf_of $inst] {*}$unit
  }
  # Within each run of CTS_SCAN_WINDOW leaves the later-clocked leaf goes
  # first, so that a hop inside the run goes from a later clock to an
  # earlier one and needs no hold padding
  set leaves [dict keys $groups]
  set order {}
  for {set first 0} {$first < [llength $leaves]} {incr first $::env(CTS_SCAN_WINDOW)} {
    set window {}
    foreach leaf [lrange $leaves $first [expr {$first + $::env(CTS_SCAN_WINDOW) - 1}]] {
      set head [lindex [dict get $groups $leaf] 0]
      lappend window [list $leaf [arrival [get_pins [$head getName]/CLK]]]
    }
    foreach entry [lsort -real -decreasing -index 1 $window] {
      lappend order {*}[dict get $groups [lindex $entry 0]]
    }
  }
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 85 "chain $index: [llength $order] flops after restitching, [llength $flops] before"
  }

  set net [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $flops { [$inst findITerm SI] disconnect }
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $net
    if {$previous ne "" && [leaf_of $previous] ne [leaf_of $inst]} { incr moved }
    set net [[$inst findITerm QN] getNet]
    set previous $inst
  }

  set tail [$block findInst scan_out_buffer_$index]
  [$tail findITerm A] disconnect
  [$tail findITerm A] connect $net
  utl::info FLW 86 "chain $index: [llength $order] flops on [dict size $groups] leaf nets"
}
utl::info FLW 87 "$moved hops between leaf nets after restitching"

# Buffers that fed only the old scan hops now drive nothing. The tree's
# dummy loads (clkload) drive nothing by design and sit on clock nets, so
# cells on a clock net are kept.
set removed 1
set buffers_removed 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set net "NULL"
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} continue
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr buffers_removed
    set removed 1
  }
}
utl::info FLW 88 "$buffers_removed buffers left without loads removed"
write_scan_chains $block $flow_out/scan_chains.json

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------
# The constraints are read again with the tree built, so that port delays
# count from the registers' mean clock arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

set handle [open $flow_reports/5_cts_sram_clock.rpt w]
puts $handle [format "%-52s %10s %10s" "SRAM" "latency" "advance"]
foreach inst $srams {
  set latency [arrival [get_pins [$inst getName]/clk]]
  puts $handle [format "%-52s %10.1f %10.1f" [$inst getName] $latency [expr {$mean - $latency}]]
}
close $handle
report_clock_latency -include_internal_latency > $flow_reports/5_cts_latency.rpt

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Setup is judged at SS and hold at FF, both loaded in this session.
# SRAM inputs take no hold repair here, only after the SRAM clocks are
# trimmed at global route. On placement estimates an SRAM's long clock
# branch can look late at FF: run F9's tree stage padded SRAM inputs with up
# to 12 hold buffers for an estimated 188 ps, and on routed wires those SRAMs
# were clocked up to 283 ps early, so the padding cost 158 ps of setup. The
# exception lives in this session only and is not in the sign-off
# constraints.
set sram_inputs {}
foreach inst $srams {
  foreach pin [get_pins -filter "direction == input" [$inst getName]/*] {
    if {[get_property $pin lib_pin_name] ne "clk"} { lappend sram_inputs $pin }
  }
}
set_false_path -hold -to $sram_inputs
utl::info FLW 89 "[llength $sram_inputs] SRAM inputs left to hold repair at global route"

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

# No optimize_mirroring here. It orders nets of equal wirelength by their
# address in memory, which after this long session differs from run to run
# and machine to machine, and it alone made this stage's database differ
# between otherwise equal runs (run R1). In the placement stage it runs
# first in a fresh session, where it repeats.
detailed_placement -max_displacement $::env(REPAIR_DISPLACEMENT)
check_placement -verbose -report_file_name $flow_reports/5_cts_check.rpt
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set timing $flow_reports/5_cts_timing.rpt
report_worst_slack -max                                          > $timing
report_worst_slack -min                                         >> $timing
report_tns -max                                                 >> $timing
report_tns -min                                                 >> $timing
report_clock_skew                                               >> $timing
report_checks -path_delay max -scenes ss -group_path_count 5 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing
report_checks -path_delay min -scenes ff -group_path_count 5 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area

write_stage 5_cts.odb
