# ============================================================================
# scan_replace.tcl : scan twins in place of plain flops
# ============================================================================
source flow/open.tcl
open_stage 2_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan output ties
# ----------------------------------------------------------------------------
# The RTL drives every scan output low through a tie cell and buffers. They
# go, and the chain ends drive the ports after global placement.
set ties {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { dict set ties [$iterm getInst] 1 }
  }
}
foreach inst [dict keys $ties] {
  if {![regexp {^(TIELO|BUF)} [[$inst getMaster] getName]]} {
    utl::error FLW 50 "scan output driven by [$inst getName] ([[$inst getMaster] getName])"
  }
  odb::dbInst_destroy $inst
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [llength [[$bterm getNet] getITerms]]} {
    utl::error FLW 51 "[$bterm getName] still has loads after the ties were removed"
  }
}
utl::info FLW 52 "[dict size $ties] scan output ties and buffers removed"

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same size and flavour. The kit has no swap
# between masters with different pins, so each flop is recreated under its
# own name, on its own nets and in its own placement group.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavor]} continue
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 53 "no scan twin for [[$inst getMaster] getName]"
  }

  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan }
  incr swapped
}

# Full scan: no other flop or latch is left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
    utl::error FLW 54 "[$inst getName] ($master) has no scan twin"
  }
}
utl::info FLW 55 "$swapped flops replaced by scan flops"

write_stage 2_scan.odb
