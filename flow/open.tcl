# ============================================================================
# open.tcl : kit views, stage databases and constraints
# ============================================================================
set flow_out     $::env(FLOW_OUT)
set flow_reports $::env(FLOW_REPORTS)

suppress_message STA 1212
suppress_message PPL 70

# Standard cells come first, so the constraints are read in ps and fF
proc read_libraries {} {
  foreach file [concat $::env(LIB_SS) $::env(MACRO_LIBS)] {
    read_liberty $file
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

  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  if {[string trim $messages] ne ""} {
    utl::error FLW 2 "check_setup is not clean"
  }
}

proc set_flow_layers {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc open_stage {database} {
  read_libraries
  read_db $::env(FLOW_OUT)/$database
  read_constraints
  set_flow_layers
  set_dont_use $::env(DONT_USE_CELLS)
}

# A stage's database appears only once it is complete
proc write_stage {database} {
  set path $::env(FLOW_OUT)/$database
  write_db $path.partial
  file rename -force $path.partial $path
}
