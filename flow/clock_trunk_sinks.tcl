# ============================================================================
# clock_trunk_sinks.tcl : registers on a clock trunk get a leaf buffer, an
# ECO edit
# ============================================================================
# Sourced by flow/eco.tcl on the routed database.
#
# The tree builder hangs the odd register on a net of its trunk, among the
# clock buffers of the next level, and the trunk's wire reaches it from far
# away: run F10 left u_ingress.high_data[82]_reg on such a net 93 um from its
# driver, with 97.7 ps of clock slew at TT against the specification's 60 ps
# (F11 has one such register after global route). Each of them gets a clock
# buffer of its own beside it, as a leaf buffer would be, and repair then
# settles the paths of the register whose latency that changes.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A tree buffer is any buffer that drives a clock net, whatever size the
# tree stage gave it
proc tree_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
}

proc trunk_register {master} {
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}

set moved {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[tree_buffer [$iterm getInst]]} {
      incr buffers
    } elseif {[trunk_register $master]} {
      lappend registers $iterm
    }
  }
  if {!$buffers} continue
  foreach iterm $registers {
    set inst [$iterm getInst]
    set box  [$iterm getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set name [string map {\\ "" . _ \[ _ \] _} [$inst getName]]
    insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -location $location \
      -buffer_name clktrunk_$name -net_name clktrunknet_$name
    est::estimate_parasitic_net [get_nets [$net getName]]
    est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
    lappend moved [$inst getName]
  }
}
utl::info FLW 113 "[llength $moved] registers on clock trunk nets given a leaf buffer: [join $moved {, }]"
