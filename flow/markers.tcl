# ============================================================================
# markers.tcl : nets at the detailed router's markers, for the ECO stages
# ============================================================================
# Signal nets named at the router's markers
proc marker_nets {report} {
  set nets {}
  foreach pair [marker_pairs $report] {
    foreach name $pair { dict set nets $name 1 }
  }
  return [dict keys $nets]
}

# The nets of each marker of a report, one list a marker (signal nets only)
proc marker_pairs {report} {
  set pairs {}
  if {![file exists $report]} { return $pairs }
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    set pair {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} { lappend pair $name }
    }
    if {[llength $pair]} { lappend pairs $pair }
  }
  close $handle
  return $pairs
}

# Nets that shared a marker of the report before with a net that stands at
# a marker of the report now: a net that the round before laid again to a
# new marker against a third net is laid with both its partners.
proc marker_partners {report before} {
  set now [marker_nets $report]
  set partners {}
  foreach pair [marker_pairs $before] {
    set held 0
    foreach name $pair { if {$name in $now} { set held 1 } }
    if {!$held} continue
    foreach name $pair { if {$name ni $now} { dict set partners $name 1 } }
  }
  return [dict keys $partners]
}
