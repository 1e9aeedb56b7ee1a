# ============================================================================
# frozen_clock.tcl : registers and clock tree held for the ECO
# ============================================================================
# Sourced by the ECO stage ahead of the pin edits. Repair may not size a
# register or a clock cell, since either changes a clock pin load or a sink
# of the frozen tree.
set registers [all_registers]
set_dont_touch $registers
set held [llength $registers]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set_dont_touch [get_cells [$inst getName]]
  incr held
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr held
    }
  }
}
utl::info FLW 63 "$held registers, macros and clock cells held"
