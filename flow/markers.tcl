# ============================================================================
# markers.tcl : nets at the detailed router's markers, for the ECO stages
# ============================================================================
# Signal nets named at the router's markers
proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} { return $nets }
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} { dict set nets $name 1 }
    }
  }
  close $handle
  return [dict keys $nets]
}
