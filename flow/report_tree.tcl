# ============================================================================
# report_tree.tcl : clock tree, clock gate and hold buffer report
# ============================================================================
source flow/open.tcl
set clock_tree_built 1
set corners {ss ff}
open_stage $::env(TREE_DB) $corners

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set report [expr {[info exists ::env(TREE_REPORT)] ? $::env(TREE_REPORT) : "$flow_reports/[file rootname $::env(TREE_DB)]_tree.rpt"}]
set out    [open $report.partial w]

proc line {args} {
  puts $::out [join $args]
}

proc title {text} {
  puts $::out ""
  puts $::out [string repeat = 78]
  puts $::out $text
  puts $::out [string repeat = 78]
}

proc spread {values {digits 1}} {
  if {![llength $values]} { return [list - - -] }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [format %.${digits}f [lindex $values 0]] [format %.${digits}f $mean] [format %.${digits}f [lindex $values end]]]
}

proc counts {dictionary} {
  set words {}
  foreach key [lsort [dict keys $dictionary]] { lappend words "$key:[dict get $dictionary $key]" }
  return [expr {[llength $words] ? [join $words " "] : "-"}]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Placement estimates time the clock wires as the tree builder did, on the
# layer of CTS_WIRE_LAYER. An extracted SPEF serves both corners.
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(TREE_SPEF)
  }
  set parasitics "extracted, $::env(TREE_SPEF) at each corner"
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "placement estimates, clock wires as $::env(CTS_WIRE_LAYER)"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Cell kinds and positions
# ----------------------------------------------------------------------------
proc kind_of {inst} {
  if {[$inst isBlock]} { return sram }
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return gate }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} { return register }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        return buffer
      }
    }
    return dummy
  }
  return other
}

proc short_master {inst} {
  return [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
}

proc name_kind {inst} {
  if {[regexp {^([A-Za-z]+)} [$inst getName] -> prefix]} { return $prefix }
  return other
}

proc xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc port_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [xy $iterm] }
  }
  foreach bterm [$net getBTerms] { return [port_xy $bterm] }
  return {}
}

# Half perimeter of the pins, also on a routed database: the Tcl binding of
# dbWire returns its length as an unusable pointer
proc net_length {net} {
  set box [$net getTermBBox]
  return [list hpwl [expr {([$box dx] + [$box dy]) / $::micron}]]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# The late arrival of the rising edge at a clock pin, in ps, for each corner
# at once. The corner is read from the path's tag.
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner clock]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} { dict set found $corner $time }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------
# Breadth first from each clock port through buffers, inverters and clock
# gates. Each sink keeps its depth, its nearest gate and the buffers after it.
proc walk {port} {
  global tree
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  set tree(levels,$port) {}
  set front [list [list $net 0 "" {}]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net depth gate after
      set from [driver_xy $net]
      set fanout 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        set kind [kind_of $inst]
        set level [expr {$depth + 1}]
        lappend tree(distance,$port,$depth) [manhattan $from [xy $iterm]]
        dict incr tree(loads,$port,$depth) $kind
        switch $kind {
          buffer {
            dict incr tree(masters,$port,$depth) "[short_master $inst]/[name_kind $inst]"
            lappend tree(buffers,$port) $inst
            if {$gate ne ""} { lappend tree(gate_buffers,$gate) $inst }
            lappend next [list [output_net $inst] $level $gate [concat $after [short_master $inst]]]
          }
          gate {
            lappend tree(gates,$port) $inst
            set tree(gate_depth,$inst) $level
            set tree(gate_upstream,$inst) $after
            lappend next [list [output_net $inst] $level $inst {}]
          }
          dummy {
            lappend tree(dummies,$port) $inst
          }
          register - sram {
            lappend tree(${kind}s,$port) $iterm
            set tree(depth,$iterm) $level
            set tree(gate,$iterm) $gate
            set tree(after,$iterm) $after
            if {$gate ne ""} { lappend tree(gated,$gate) $iterm }
          }
          default {
            lappend tree(others,$port) $iterm
          }
        }
      }
      lappend tree(fanout,$port,$depth) $fanout
      lassign [net_length $net] source length
      lappend tree(length,$port,$depth) $length
      dict incr tree(length_source,$port) $source
      set tree(total_length,$port) [expr {[info exists tree(total_length,$port)] ? $tree(total_length,$port) + $length : $length}]
      if {$depth ni $tree(levels,$port)} { lappend tree(levels,$port) $depth }
    }
    set front $next
  }
  foreach key {buffers gates dummies registers srams others} {
    if {![info exists tree($key,$port)]} { set tree($key,$port) {} }
  }
}

set ports {}
foreach port {clk ring_clk} {
  if {[$block findBTerm $port] ne "NULL"} {
    walk $port
    lappend ports $port
  }
}

# Late arrivals of every sink and gate
set sink_arrival [dict create]
foreach port $ports {
  foreach iterm [concat $tree(registers,$port) $tree(srams,$port)] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict set sink_arrival $iterm [arrivals $pin]
  }
  foreach inst $tree(gates,$port) {
    dict set sink_arrival $inst [arrivals [get_pins [$inst getName]/CLK]]
  }
}

proc arrival_of {object corner} {
  set times [dict get $::sink_arrival $object]
  return [expr {[dict exists $times $corner] ? [dict get $times $corner] : ""}]
}

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------
line "Clock tree of $::env(FLOW_OUT)/$::env(TREE_DB)"
line "Parasitics   $parasitics"
line "Arrivals     late rising edge at each sink pin, propagated clocks, derates of the SDC"

# ----------------------------------------------------------------------------
# Tree by level
# ----------------------------------------------------------------------------
foreach port $ports {
  set bterm [$block findBTerm $port]
  lassign [port_xy $bterm] port_x port_y
  title "Tree from $port, port at ([format %.1f $port_x], [format %.1f $port_y]) um"
  line "Level n lists the nets driven at depth n (0 is the port's net) and the cells they drive."
  line "Buffers are given as master/name prefix:count. Distance is from the driver to each load (um)."
  line ""
  line [format "%-5s %5s %-9s %-17s %-19s %s" level nets fanout "distance min/mean/max" "length min/max" loads]
  foreach depth [lsort -integer $tree(levels,$port)] {
    set fanouts [lsort -integer $tree(fanout,$port,$depth)]
    lassign [spread $tree(distance,$port,$depth)] near mean far
    lassign [spread $tree(length,$port,$depth)] short - long
    set loads [dict create]
    dict for {kind count} $tree(loads,$port,$depth) { if {$kind ne "buffer"} { dict set loads $kind $count } }
    set masters [expr {[info exists tree(masters,$port,$depth)] ? [counts $tree(masters,$port,$depth)] : "-"}]
    line [format "%-5d %5d %-9s %-17s %-19s %s" $depth [llength $fanouts] "[lindex $fanouts 0]-[lindex $fanouts end]" \
      "$near/$mean/$far" "$short/$long" "[counts $loads] buffers $masters"]
  }
  set buffer_masters [dict create]
  foreach inst $tree(buffers,$port) { dict incr buffer_masters [short_master $inst] }
  line ""
  line [format "%-34s %s" "Buffers and inverters in the tree" "[llength $tree(buffers,$port)] ([counts $buffer_masters])"]
  line [format "%-34s %d" "Dummy loads" [llength $tree(dummies,$port)]]
  line [format "%-34s %d" "Clock gates" [llength $tree(gates,$port)]]
  line [format "%-34s %d" "Registers" [llength $tree(registers,$port)]]
  line [format "%-34s %d" "SRAM clock pins" [llength $tree(srams,$port)]]
  line [format "%-34s %d" "Other loads" [llength $tree(others,$port)]]
  line [format "%-34s %.0f um (%s)" "Clock net length" $tree(total_length,$port) [counts $tree(length_source,$port)]]

  set ungated [dict create]
  set gated [dict create]
  foreach iterm $tree(registers,$port) {
    if {$tree(gate,$iterm) eq ""} { dict incr ungated $tree(depth,$iterm) } else { dict incr gated $tree(depth,$iterm) }
  }
  line [format "%-34s %s" "Register depth, ungated (cells)" [counts $ungated]]
  line [format "%-34s %s" "Register depth, gated (cells)" [counts $gated]]
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
title "Insertion delay"
line "Late rising arrival at the clock pins (ps). Skew is the latest register less the earliest."
line ""
line [format "%-9s %-7s %6s %9s %9s %9s %9s %9s" clock corner sinks min mean max skew missing]
set register_mean [dict create]
set extremes [dict create]
foreach port $ports {
  foreach corner $corners {
    set values {}
    set missing 0
    foreach iterm $tree(registers,$port) {
      set time [arrival_of $iterm $corner]
      if {$time eq ""} { incr missing; continue }
      lappend values $time
      if {![dict exists $extremes $port,$corner,early] || $time < [lindex [dict get $extremes $port,$corner,early] 1]} {
        dict set extremes $port,$corner,early [list $iterm $time]
      }
      if {![dict exists $extremes $port,$corner,late] || $time > [lindex [dict get $extremes $port,$corner,late] 1]} {
        dict set extremes $port,$corner,late [list $iterm $time]
      }
    }
    lassign [spread $values] low mean high
    dict set register_mean $port $corner $mean
    set skew [expr {[llength $values] ? [format %.1f [expr {$high - $low}]] : "-"}]
    line [format "%-9s %-7s %6d %9s %9s %9s %9s %9d" $port $corner [llength $values] $low $mean $high $skew $missing]
  }
}

line ""
line "Earliest and latest registers."
foreach port $ports {
  foreach corner $corners {
    foreach side {early late} {
      if {![dict exists $extremes $port,$corner,$side]} continue
      lassign [dict get $extremes $port,$corner,$side] iterm time
      set gate [expr {$tree(gate,$iterm) eq "" ? "ungated" : [$tree(gate,$iterm) getName]}]
      line [format "  %-9s %-3s %-6s %7.1f  depth %2d  %s (%s)" $port $corner $side $time $tree(depth,$iterm) \
        [[$iterm getInst] getName] $gate]
    }
  }
}

# The timer's own figures, to check the arrivals read above
line ""
line "report_clock_latency, for comparison:"
foreach corner $corners {
  utl::teeStringBegin
  report_clock_latency -clocks core_clk -scenes $corner -digits 1
  set text [utl::teeStringEnd]
  if {[regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $text -> early late]} {
    line [format "  core_clk %-3s  %s to %s ps over all sinks, SRAMs included" $corner $early $late]
  } else {
    line "  core_clk $corner  report_clock_latency could not be read"
  }
}

line ""
line "SRAM clock pins (ps). Offset is the SRAM less the register mean at the corner."
line ""
line [format "%-52s %6s %6s %8s %8s %8s %8s %5s %s" SRAM x y ss "offset" ff "offset" depth "buffers from the last gate or port"]
foreach port $ports {
  foreach iterm $tree(srams,$port) {
    lassign [xy $iterm] x y
    set row [format "%-52s %6.1f %6.1f" [string map {\\ ""} [[$iterm getInst] getName]] $x $y]
    foreach corner $corners {
      set time [arrival_of $iterm $corner]
      set mean [dict get $register_mean $port $corner]
      if {$time eq "" || $mean eq "-"} {
        append row [format " %8s %8s" - -]
      } else {
        append row [format " %8.1f %+8.1f" $time [expr {$time - $mean}]]
      }
    }
    set masters [dict create]
    foreach master $tree(after,$iterm) { dict incr masters $master }
    line "$row [format %5d $tree(depth,$iterm)] [counts $masters]"
  }
}

# Expanded clock paths to the earliest and latest registers of the core clock
foreach side {early late} {
  if {![dict exists $extremes clk,ss,$side]} continue
  set inst [[lindex [dict get $extremes clk,ss,$side] 0] getInst]
  set data [get_pins -quiet [$inst getName]/D]
  if {![llength $data]} continue
  title "Clock path to the $side register at SS"
  utl::teeStringBegin
  report_checks -path_delay min -scenes ss -to $data -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1
  line [utl::teeStringEnd]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
proc group_of {inst} {
  set name [string map {\\ ""} [$inst getName]]
  regsub -all {\[\d+\]} $name {[*]} name
  return [regsub {\.u_gate.*$|\.u_icg$} $name {}]
}

set gate_rows {}
set groups [dict create]
foreach port $ports {
  foreach gate $tree(gates,$port) {
    set flops [expr {[info exists tree(gated,$gate)] ? $tree(gated,$gate) : {}}]
    lassign [xy [$gate findITerm CLK]] gate_x gate_y
    set xs {}
    set ys {}
    set levels {}
    set masters [dict create]
    set flop_ss {}
    foreach iterm $flops {
      lassign [xy $iterm] x y
      lappend xs $x
      lappend ys $y
      lappend levels [llength $tree(after,$iterm)]
      set time [arrival_of $iterm ss]
      if {$time ne ""} { lappend flop_ss $time }
    }
    if {[llength $flops]} {
      set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set distance [expr {abs($gate_x - $centre_x) + abs($gate_y - $centre_y)}]
      set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    } else {
      lassign {0 0 0 0 0} centre_x centre_y distance width height
    }
    set masters [dict create]
    if {[info exists tree(gate_buffers,$gate)]} {
      foreach inst $tree(gate_buffers,$gate) { dict incr masters [short_master $inst] }
    }
    set clock_ss [arrival_of $gate ss]
    lassign [spread $flop_ss] - flop_mean -
    lassign [spread $levels 0] - - deepest
    set row [list [string map {\\ ""} [$gate getName]] [group_of $gate] $tree(gate_depth,$gate) [llength $flops] \
      $gate_x $gate_y $centre_x $centre_y $distance $width $height $deepest [counts $masters] $clock_ss $flop_mean]
    lappend gate_rows $row
    dict lappend groups [group_of $gate] $row
  }
}

title "Clock gates by group"
line "Distance is from the gate to the centroid of its registers, box the registers' extent (um)."
line "Insertion is the registers' mean arrival at SS less the gate's clock pin arrival (ps)."
line "Buffers after the gates are counted once each, with the levels between gate and register."
line ""
line [format "%-30s %5s %-7s %-17s %-15s %-11s %-17s %-17s %-6s %s" group gates fanout "distance min/mean/max" "box w x h max" "gate depth" "gate clock SS" "insertion SS" "levels" "buffers after the gates"]
foreach group [lsort [dict keys $groups]] {
  set rows [dict get $groups $group]
  set fanouts [lsort -integer [lmap row $rows {lindex $row 3}]]
  lassign [spread [lmap row $rows {lindex $row 8}]] near mean far
  set width  [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 9}]]
  set height [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 10}]]
  set depths [lsort -integer -unique [lmap row $rows {lindex $row 2}]]
  lassign [spread [lmap row $rows {lindex $row 13}]] early - late
  set insertions {}
  foreach row $rows {
    if {[lindex $row 13] ne "" && [lindex $row 14] ne "-"} { lappend insertions [expr {[lindex $row 14] - [lindex $row 13]}] }
  }
  lassign [spread $insertions] low - high
  set masters [dict create]
  foreach row $rows {
    foreach word [lindex $row 12] {
      if {$word eq "-"} continue
      lassign [split $word :] master count
      dict incr masters $master $count
    }
  }
  set levels [lsort -dictionary -unique [lmap row $rows {lindex $row 11}]]
  line [format "%-30s %5d %-7s %-17s %-15s %-11s %-17s %-17s %-6s %s" $group [llength $rows] \
    "[lindex $fanouts 0]-[lindex $fanouts end]" "$near/$mean/$far" [format "%.1f x %.1f" $width $height] \
    "[lindex $depths 0]-[lindex $depths end]" "$early-$late" "$low-$high" "[lindex $levels 0]-[lindex $levels end]" [counts $masters]]
}

# Where the occupancy gates sit: their extent and the densest 20 um square
# of gates and their buffers
set occupancy [lsearch -all -inline -glob [dict keys $groups] *g_occupancy*]
foreach group $occupancy {
  set rows [dict get $groups $group]
  set xs [lmap row $rows {lindex $row 4}]
  set ys [lmap row $rows {lindex $row 5}]
  title "Occupancy gates ($group)"
  line [format "%-34s %d" "Gates" [llength $rows]]
  line [format "%-34s (%.1f, %.1f) to (%.1f, %.1f) um" "Gate extent" \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  line [format "%-34s (%.1f, %.1f) um" "Gate centroid" \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set cells [dict create]
  foreach gate [lsort -unique [concat {*}[lmap port $ports {set tree(gates,$port)}]]] {
    if {[group_of $gate] ne $group} continue
    lassign [xy [$gate findITerm CLK]] x y
    dict incr cells "[expr {int($x / 20) * 20}] [expr {int($y / 20) * 20}]"
    if {![info exists tree(gated,$gate)]} continue
    foreach driver [lsort -unique [lmap iterm $tree(gated,$gate) {driver_of [$iterm getNet]}]] {
      if {$driver eq "NULL" || $driver eq $gate} continue
      set box [$driver getBBox]
      dict incr cells "[expr {int([$box xMin] / $micron / 20) * 20}] [expr {int([$box yMin] / $micron / 20) * 20}]"
    }
  }
  line "Gates and their leaf buffers per 20 um square, most first:"
  foreach {square count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $cells] 0 15] {
    lassign $square x y
    line [format "  (%3d-%3d, %3d-%3d) um  %4d cells" $x [expr {$x + 20}] $y [expr {$y + 20}] $count]
  }
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# Buffers that repair_timing -hold inserted carry its name prefix. Each
# endpoint behind such a buffer counts the buffers in line ahead of it.
set hold_prefix [expr {[info exists ::env(TREE_HOLD_PREFIX)] ? $::env(TREE_HOLD_PREFIX) : "hold"}]
set hold_names [dict create]
foreach inst [$block getInsts] {
  if {[string match $hold_prefix* [$inst getName]] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    set hold($inst) 1
    dict incr hold_names [short_master $inst]
  }
}

proc is_hold {inst} {
  return [info exists ::hold($inst)]
}

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[$inst isBlock]} {
    switch -glob $pin {
      wd_in*   { return "SRAM data" }
      addr_in* { return "SRAM address" }
      default  { return "SRAM enable" }
    }
  }
  set kind [kind_of $inst]
  if {$kind eq "register"} {
    switch $pin {
      SI      { return "scan input" }
      D       { return "register D" }
      SE      { return "scan enable" }
      default { return "register $pin" }
    }
  }
  if {$kind eq "gate"} { return "clock gate $pin" }
  return "logic input"
}

# A hold buffer ahead of a logic gate is classed by the storage inputs that
# the gate reaches, searched forward through at most eight logic levels
proc forward_class {iterm} {
  set seen [dict create]
  set found [dict create]
  set front [list [$iterm getInst]]
  for {set step 0} {$step < 8 && [llength $front] && [dict size $seen] < 400} {incr step} {
    set next {}
    foreach inst $front {
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      set net [output_net $inst]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { dict set found "output port" 1 }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set class [endpoint_class $load]
        if {$class eq "logic input"} {
          lappend next [$load getInst]
        } else {
          dict set found $class 1
        }
      }
    }
    set front $next
  }
  set classes [lsort [dict keys $found]]
  if {![llength $classes]} { return "logic, no storage within 8 levels" }
  if {[llength $classes] > 1} { return "via logic to [join $classes {, }]" }
  return "via logic to [lindex $classes 0]"
}

set class_buffers [dict create]
set endpoints {}
foreach inst [array names hold] {
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_hold [$iterm getInst]]} continue
    set chain {}
    set upstream $net
    while {1} {
      set driver [driver_of $upstream]
      if {$driver eq "NULL" || ![is_hold $driver]} break
      lappend chain $driver
      set upstream [input_net $driver]
      if {$upstream eq "NULL"} break
    }
    set class [endpoint_class $iterm]
    if {$class eq "logic input"} { set class [forward_class $iterm] }
    lappend endpoints [list $iterm $class [llength $chain] $upstream]
    foreach buffer $chain { dict set class_buffers $class $buffer 1 }
  }
  foreach bterm [$net getBTerms] {
    lappend endpoints [list $bterm "output port" 1 $net]
    dict set class_buffers "output port" $inst 1
  }
}

title "Hold buffers"
line [format "%-34s %d (%s, name prefix %s)" "Hold buffers" [array size hold] [counts $hold_names] $hold_prefix]
line ""
line "Endpoints behind hold buffers by class. Buffers feeding two classes count in both."
line ""
line [format "%-44s %9s %9s %18s" class endpoints buffers "chain min/mean/max"]
set by_class [dict create]
foreach endpoint $endpoints {
  dict lappend by_class [lindex $endpoint 1] [lindex $endpoint 2]
}
foreach class [lsort [dict keys $by_class]] {
  set lengths [dict get $by_class $class]
  lassign [spread $lengths] low mean high
  line [format "%-44s %9d %9d %18s" $class [llength $lengths] [dict size [dict get $class_buffers $class]] "$low/$mean/$high"]
}

# Scan hops: the flop that drives each padded scan input, and whether the
# two sit on one leaf net of the tree
set same_leaf 0
set other_leaf 0
set same_buffers 0
set other_buffers 0
foreach endpoint $endpoints {
  lassign $endpoint iterm class length upstream
  if {$class ne "scan input"} continue
  set source [driver_of $upstream]
  while {$source ne "NULL" && [kind_of $source] in {buffer dummy} && ![[$source getMaster] isBlock]} {
    set input [input_net $source]
    if {$input eq "NULL"} break
    set source [driver_of $input]
  }
  if {$source eq "NULL" || [kind_of $source] ne "register"} continue
  if {[[$source findITerm CLK] getNet] eq [[[$iterm getInst] findITerm CLK] getNet]} {
    incr same_leaf
    incr same_buffers $length
  } else {
    incr other_leaf
    incr other_buffers $length
  }
}
line ""
line "Padded scan hops by clock leaf net of the two flops:"
line [format "  %-32s %6d hops %7d buffers" "same leaf net" $same_leaf $same_buffers]
line [format "  %-32s %6d hops %7d buffers" "different leaf nets" $other_leaf $other_buffers]

line ""
line "Endpoints with the longest chains, hold slack at FF (ps):"
line ""
line [format "  %-66s %-30s %6s %8s" endpoint class buffers slack]
foreach endpoint [lrange [lsort -integer -decreasing -index 2 $endpoints] 0 9] {
  lassign $endpoint iterm class length
  if {[string match *dbBTerm* $iterm]} {
    set name [$iterm getName]
    set slack [get_property [get_ports $name] slack_min]
  } else {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slack [get_property [get_pins $name] slack_min]
  }
  line [format "  %-66s %-30s %6d %8s" [string map {\\ ""} $name] $class $length \
    [expr {[string is double -strict $slack] ? [format %.1f $slack] : $slack}]]
}

# ----------------------------------------------------------------------------
# Clock power
# ----------------------------------------------------------------------------
title "Power at SS"
if {[info exists ::env(TREE_ACTIVITY)] && $::env(TREE_ACTIVITY) ne ""} {
  if {[string match *.saif $::env(TREE_ACTIVITY)]} {
    read_saif -scope $::env(TREE_ACTIVITY_SCOPE) $::env(TREE_ACTIVITY)
  } else {
    read_vcd -scope $::env(TREE_ACTIVITY_SCOPE) $::env(TREE_ACTIVITY)
  }
  line "Activity from $::env(TREE_ACTIVITY)"
} else {
  line "Activity is the tool's default (no VCD or SAIF given), so the figures are an estimate."
}
utl::teeStringBegin
report_power -scene ss -digits 3
set text [utl::teeStringEnd]
line $text
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  line "The clock group could not be read from report_power."
}

# ----------------------------------------------------------------------------
# Clock gates in full
# ----------------------------------------------------------------------------
title "Clock gates"
line [format "%-48s %5s %6s %7s %7s %7s %7s %6s %13s %7s %7s %s" gate depth fanout x y "centre x" "centre y" distance "box w x h" "clk SS" "regs SS" "buffers after gate"]
foreach row [lsort -index 0 $gate_rows] {
  lassign $row name group depth fanout x y centre_x centre_y distance width height deepest masters clock_ss flop_mean
  line [format "%-48s %5d %6d %7.1f %7.1f %7.1f %7.1f %6.1f %13s %7s %7s %s" $name $depth $fanout $x $y $centre_x $centre_y \
    $distance [format "%.1f x %.1f" $width $height] \
    [expr {$clock_ss eq "" ? "-" : [format %.1f $clock_ss]}] $flop_mean "$deepest levels, $masters"]
}

close $out
file rename -force $report.partial $report
utl::info FLW 120 "clock tree report written to $report"
