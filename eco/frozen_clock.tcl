# ============================================================================
# frozen_clock.tcl : registers and clock tree held for the ECO
# ============================================================================
# Sourced by the ECO stage ahead of the pin edits. Repair may not size a
# register or a clock cell, since either changes a clock pin load or a sink
# of the frozen tree. Registers are kept by barring every sequential master
# from repair, not by dont_touch, which would also bar buffers on the nets
# into them.
set_dont_use [get_lib_cells {*/SDF* */DFF* */ICG* */DLL* */DHL*}]
set held 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set_dont_touch [get_cells [$inst getName]]
  incr held
}

# Clock nets take no buffer, and repair leaves the cells of the clock
# network alone by its own rule
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [get_nets [$net getName]]
  incr clock_nets
}
utl::info FLW 63 "$held macros and $clock_nets clock nets held, sequential masters barred from repair"
