# ============================================================================
# open.tcl : kit views, stage databases and constraints
# ============================================================================
set flow_out     $::env(FLOW_OUT)
set flow_reports $::env(FLOW_REPORTS)

suppress_message STA 1212
suppress_message PPL 70

# Standard cells come first, so the constraints are read in ps and fF. With
# corners named (ss ff), each reads its own cell views. The macros have one
# typical view, which serves both.
proc read_libraries {{corners {}}} {
  if {![llength $corners]} {
    foreach file [concat $::env(LIB_SS) $::env(MACRO_LIBS)] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat $::env(LIB_[string toupper $corner]) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $file
    }
  }
}

# A name that matches nothing or an unconstrained endpoint stops the stage.
# Scan enable stays free in the flow, so its fanout gets buffers.
proc read_constraints {} {
  set ::flow_scan_enable_free 1
  foreach file $::env(SDC_FILES) {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    foreach line [split $messages \n] {
      if {[regexp {^\[WARNING STA-\d+\].*not found} $line]} {
        utl::error FLW 1 "$file matches nothing: $line"
      }
    }
  }

  # Scan inputs and outputs stay open from the scan swap until the chains are
  # stitched after global placement, and the stages between set
  # scan_chains_open. Any other unconstrained endpoint still stops the stage.
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  set findings {}
  foreach line [split $messages \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} continue
    if {[info exists ::scan_chains_open] && [regexp {(/SI|^scan_out\[\d+\])$} $line]} continue
    lappend findings $line
  }
  if {[llength $findings]} {
    utl::error FLW 2 "check_setup is not clean"
  }
}

proc set_flow_layers {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc open_stage {database {corners {}}} {
  read_libraries $corners
  read_db $::env(FLOW_OUT)/$database
  read_constraints
  set_flow_layers
  set_dont_use $::env(LAYOUT_DONT_USE)
  # Legalization keeps free sites beside each cell for pin access
  set_placement_padding -global -left $::env(CELL_PAD_SITES) -right $::env(CELL_PAD_SITES)
}

# A stage's database appears only once it is complete
proc write_stage {database} {
  set path $::env(FLOW_OUT)/$database
  write_db $path.partial
  file rename -force $path.partial $path
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# The clock port that a flop's clock comes from, through buffers and gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set net [$iterm getNet] }
    }
  }
  return ""
}

# The next scan input or scan output reached from a net through buffers and
# inverters, as {flop INST inversions} or {port NAME inversions}. A flop
# output also feeds its functional loads, so every branch is searched.
proc scan_successor {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName] 0] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst 0] }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} continue
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set found [scan_successor [$out getNet]]
      if {[llength $found]} {
        lassign $found kind object inversions
        if {[string match INV* $master]} { incr inversions }
        return [list $kind $object $inversions]
      }
    }
  }
  return {}
}

# Chain INDEX from scan_in[INDEX]: {end flops inversions}, where every scan
# flop inverts, as it has QN only
proc trace_scan_chain {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  set flops {}
  set inversions 0
  while {[llength [set found [scan_successor $net]]]} {
    lassign $found kind object steps
    incr inversions $steps
    if {$kind eq "port"} { return [list $object $flops $inversions] }
    if {$object in $flops} break
    lappend flops $object
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  return [list "" $flops $inversions]
}

proc write_scan_chains {block path} {
  set clocks {clk core_clk ring_clk ring_clk}
  set entries {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    lassign [trace_scan_chain $block $index] end flops inversions
    if {$end ne "scan_out\[$index\]"} {
      utl::error FLW 70 "chain $index ends at '$end'"
    }
    set clock [dict get $clocks [clock_port [lindex $flops 0]]]
    set names [lmap inst $flops {format {"%s"} [string map {\\ ""} [$inst getName]]}]
    lappend entries [format "    {\"index\": %d, \"clock\": \"%s\", \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d, \"inverting_stages\": %d,\n     \"cells\": \[%s\]}" \
      $index $clock $index $index [llength $flops] $inversions [join $names ", "]]
  }
  set handle [open $path.partial w]
  puts $handle "{\"chains\": \[\n[join $entries ",\n"]\n\]}"
  close $handle
  file rename -force $path.partial $path
}
