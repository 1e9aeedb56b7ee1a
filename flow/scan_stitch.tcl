# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================
source flow/open.tcl
set scan_chains_open 1
open_stage 4_1_global.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port $inst]
  if {$port ni {clk ring_clk}} {
    utl::error FLW 60 "[$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------
# A synchronizer's first stage may feed only its second stage, on the scan
# path too, so the two stay next to each other on a chain and the first stage
# never ends one. First stages are the registers first_stage of qm_sync and
# stage[0] of qm_reset_sync.
proc next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  set found {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$load getMaster] getName]] && $pin eq "D"} {
        lappend found $load
      } elseif {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} { set next [$out getNet] }
        }
      }
    }
    set net $next
  }
  if {[llength $found] != 1} {
    utl::error FLW 61 "synchronizer stage [$inst getName] feeds [llength $found] flops"
  }
  return [lindex $found 0]
}

set follower {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {\.first_stage(\\\[\d+\\\])?_reg$} $name] || [regexp {reset_sync\.stage\\\[0\\\]_reg$} $name]} {
    dict set follower $inst [next_flop $inst]
  }
}
utl::info FLW 62 "[dict size $follower] synchronizer first stages kept beside their second stage"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Flops are ordered in bands of SCAN_BAND um from south to north, west to
# east in even bands and back in odd ones. A synchronizer pair moves as one
# unit at the place of its first stage.
proc serpentine {flops} {
  global follower dbu
  set band [expr {round($::env(SCAN_BAND) * $dbu)}]
  set seconds [dict values $follower]
  set units {}
  foreach inst $flops {
    if {$inst in $seconds} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set members [list $inst]
    if {[dict exists $follower $inst]} { lappend members [dict get $follower $inst] }
    lappend units [list $row $key $members]
  }
  set order {}
  foreach unit [lsort -integer -index 1 $units] {
    lappend order $unit
  }
  set flat {}
  foreach unit [lsort -integer -index 0 $order] {
    lappend flat [lindex $unit 2]
  }
  return $flat
}

# Core units are dealt out to chains 0 to 6 in order, each chain taking an
# equal share of the flops. The ring domain is chain 7 alone.
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set core_units  [serpentine [dict get $domains clk]]
set core_flops  [llength [dict get $domains clk]]
set chains {}
set index 0
set count 0
foreach unit $core_units {
  if {$count >= ($index + 1) * double($core_flops) / $core_chains} { incr index }
  dict lappend chains $index {*}$unit
  incr count [llength $unit]
}
foreach unit [serpentine [dict get $domains ring_clk]] {
  dict lappend chains $core_chains {*}$unit
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Each port gets its own buffer beside it, and every flop takes the previous
# flop's output on SI. A scan output is driven from the last flop's QN
# through its port buffer, as QN keeps its functional loads.
set port_buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]
proc place_beside {inst bterm} {
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set flops [dict get $chains $index]
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$index]
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect [$scan_in getNet]
  [$buffer findITerm Y] connect $net
  place_beside $buffer $scan_in

  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [$scan_out getNet]
  place_beside $buffer $scan_out

  utl::info FLW 63 "chain $index: [llength $flops] flops"
}

set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open }
}
if {$open} {
  utl::error FLW 64 "$open scan flops are on no chain"
}

write_scan_chains $block $flow_out/scan_chains.json
write_stage 4_2_scan.odb
