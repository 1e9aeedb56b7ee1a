# ============================================================================
# vt_mix.tcl : standard cells by threshold flavour
# ============================================================================
source [file join [file dirname [info script]] open_design.tcl]

set design $::env(VT_INPUT)
set block [open_design $design]
set slvt_limit $::env(SLVT_MAX_PCT)

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
set counts   [dict create L 0 R 0 SL 0]
set physical 0
set macros   0
set unread   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[is_physical $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unread [$master getName]
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unread]} {
  fail_check "no flavour in the names [lsort -unique $unread]"
}
if {$cells == 0} {
  fail_check "$design holds no standard cells"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set rows [list [list flavour cells share limit result]]
foreach {flavour name} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $flavour]
  set share [expr {100.0 * $count / $cells}]
  set limit "-"
  set result ""
  if {$flavour eq "SL"} {
    set limit "$slvt_limit%"
    set result [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
    set slvt_share $share
  }
  lappend rows [list $name $count [format "%.1f%%" $share] $limit $result]
}
lappend rows [list all $cells "" "" ""]

puts "threshold flavours of $design"
print_table $rows
puts "note  $physical taps, fillers and decaps and $macros macros are not counted"
if {$slvt_share > $slvt_limit} {
  fail_check [format "SLVT cells are %.1f%% of %d, over %s%%" $slvt_share $cells $slvt_limit]
}
