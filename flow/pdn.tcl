# ============================================================================
# pdn.tcl : khadi_qm power grid, rails to the M8 and M9 mesh
# ============================================================================
source flow/open.tcl
set scan_chains_open 1
open_stage 2_scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, M5 straps over the rows, and the mesh on M8 and M9
# whose M9 straps are the block's supply pins. M5 reaches M8 through stacked
# vias, so M6 and M7 stay free for signals. The M5 straps are 0.312 um wide
# and M8 has a strap of each rail every 7.2 um, because with 0.12 um straps
# and M8 at the pitch of M9 most of the drop lay on the M5 runs between M8
# straps (Specification, Section 13).
lassign $::env(POWER_LAYERS) mesh_low mesh_top
define_pdn_grid -name core -voltage_domains CORE -pins $mesh_top
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer $mesh_low -width 1.600 -spacing 2.000 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer $mesh_top -width 1.600 -spacing 1.600 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}

# One cut wide from the rails to M5. The via rule fills the 0.312 um strap
# with 8, 6 and 5 cuts on V2 to V4, whose M3 and M4 landings under every
# strap, one per row, took the tracks beside it: run F10 left 81 shorts of
# signals to VDD and VSS on M3 there, against 4 with 0.12 um straps (F9).
# A rail carries a few microamperes into each stack.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1

# The kit's via rules put cuts closer than the DRC deck allows on V6, V7
# and V8, so these connections take an explicit cut pitch. The stack from
# M5 to M8 keeps to six rows of cuts, since its M6 and M7 landings run
# across their layers' direction and M6 may be at most 0.64 um wide that way
# (M6.W.2).
add_pdn_connect -grid core -layers [list M5 $mesh_low] -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers [list $mesh_low $mesh_top] -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every SRAM has its supply on M4 stripes across its width, joined to M5
# straps at 2.16 um above it, which carry its current to the M8 mesh
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_MASTERS) \
  -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers [list M5 $mesh_low] -cut_pitch {0.078 0.078} -max_rows 6

pdngen

# ----------------------------------------------------------------------------
# Rails that no strap reaches
# ----------------------------------------------------------------------------
# Each row's rails take current from the M2 to M5 stacks, one under every M5
# strap, 5.4 um apart, so no point of a rail lies farther than 2.7 um from
# one. Where a strap stops short of a macro's halo, the rail along the halo's
# edge has no stack: the VDD rail at the top of the pocket under the
# scheduler's SRAM ran 15 um from its nearest stack, and its clock buffers
# gave the run's worst static drop (run F11d, 3.20% on VDD). The stretch of
# a row whose rail lies more than one strap pitch from a stack takes no
# cells, by a placement blockage; the report lists each one.
set rail_reach [expr {int(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
proc rail_stacks {block} {
  array set stacks {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] ne "M2"} continue
        lappend stacks([expr {([$box yMin] + [$box yMax]) / 2}]) \
          [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [array get stacks]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set stacks [rail_stacks $block]
set rail_file [open $flow_reports/3_pdn_rail_blockages.rpt w]
puts $rail_file "# Row stretches whose rail lies more than [expr {$rail_reach / double($dbu)}] um from an M2 to M5 stack (x0 y0 x1 y1 in um)"
set rail_blocks 0
set fixed_cells {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst isPlaced]} { lappend fixed_cells $inst }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  foreach y [list [$box yMin] [$box yMax]] {
    set xs {}
    if {[info exists stacks($y)]} {
      foreach x $stacks($y) { if {$x >= $x0 && $x <= $x1} { lappend xs $x } }
    }
    set xs [lsort -integer $xs]
    set stretches {}
    if {$xs eq {}} {
      lappend stretches [list $x0 $x1]
    } else {
      if {[lindex $xs 0] - $rail_reach > $x0} { lappend stretches [list $x0 [expr {[lindex $xs 0] - $rail_reach}]] }
      foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
        if {$b - $a > 2 * $rail_reach} { lappend stretches [list [expr {$a + $rail_reach}] [expr {$b - $rail_reach}]] }
      }
      if {[lindex $xs end] + $rail_reach < $x1} { lappend stretches [list [expr {[lindex $xs end] + $rail_reach}] $x1] }
    }
    foreach stretch $stretches {
      # The taps and end caps already in the row stay, and the blockage
      # leaves their sites out, since a fixed cell on a blocked site fails
      # the placement check
      set pieces [list $stretch]
      foreach inst $fixed_cells {
        set cell [$inst getBBox]
        if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} continue
        set cut {}
        foreach piece $pieces {
          lassign $piece a b
          if {[$cell xMax] <= $a || [$cell xMin] >= $b} { lappend cut $piece; continue }
          if {[$cell xMin] > $a} { lappend cut [list $a [$cell xMin]] }
          if {[$cell xMax] < $b} { lappend cut [list [$cell xMax] $b] }
        }
        set pieces $cut
      }
      foreach piece $pieces {
        lassign $piece a b
        odb::dbBlockage_create $block $a [$box yMin] $b [$box yMax]
        incr rail_blocks
        puts $rail_file [format "%s rail y %.3f: %.3f %.3f %.3f %.3f" [$row getName] [expr {$y / double($dbu)}] \
          [expr {$a / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {$b / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}
puts $rail_file "# $rail_blocks blockages"
close $rail_file
utl::report "Rails out of a strap's reach: $rail_blocks placement blockages ($flow_reports/3_pdn_rail_blockages.rpt)"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 30 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 31 "$unconnected supply pins are unconnected"
}

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -error_file $flow_reports/3_pdn_vdd.rpt
check_power_grid -net VSS -error_file $flow_reports/3_pdn_vss.rpt

write_stage 3_pdn.odb
