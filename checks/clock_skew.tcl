# ============================================================================
# clock_skew.tcl : insertion delay and skew at registers and SRAMs
# ============================================================================
source [file join [file dirname [info script]] open_design.tcl]

set clocks  {core_clk ring_clk}
set corners {ss ff}
set groups  {registers srams}

# ============================================================================
# One mode at one corner, in a session of its own
# ============================================================================
if {[info exists ::env(SKEW_MODE)]} {
  set mode   $::env(SKEW_MODE)
  set corner $::env(SKEW_CORNER)

  # Kit views of the corner, macros by their only view
  suppress_message STA 1212
  foreach file $::env(LIB_SS) {
    if {$corner eq "ff"} {
      set file [string map {_SS_ _FF_} $file]
    }
    read_liberty $file
  }
  foreach file $::env(MACRO_LIBS) {
    read_liberty $file
  }
  set database $::env(SKEW_DB)
  set block [open_design $database]

  set ::clock_tree_built 1
  read_sdc $::env(SKEW_SDC)

  # OpenSTA passes no rising edge through a clock gate whose test enable is
  # held at 1, which would leave every gated register unclocked in the scan
  # mode. The constant is lifted for this measurement.
  if {$mode eq "scan" && [llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
  }

  set parasitics none
  if {[file isfile $::env(SKEW_SPEF)]} {
    read_spef $::env(SKEW_SPEF)
    set parasitics $::env(SKEW_SPEF)
  } elseif {[llength [$block getRows]]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  puts "PARASITICS $parasitics"

  # Sinks by clock and group, at the late rising arrival
  set arrivals  {}
  set unclocked {}
  set macro_masters $::env(MACRO_MASTERS)
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} { incr macros }
  }
  set macro_pins 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set group [expr {$master in $macro_masters ? "srams" : "registers"}]
    if {$group eq "srams"} { incr macro_pins }
    set pin_clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {![llength $pin_clocks] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      dict lappend unclocked $group [get_full_name $pin]
      continue
    }
    foreach clock $pin_clocks {
      dict lappend arrivals [get_name $clock] $group $arrival
    }
  }

  foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
      puts "FAIL clock $clock is not defined in $::env(SKEW_SDC)"
      continue
    }
    if {![get_property [get_clocks $clock] is_propagated]} {
      puts "FAIL clock $clock is ideal in $::env(SKEW_SDC)"
      continue
    }
    set latest {}
    foreach group $groups {
      set values {}
      if {[dict exists $arrivals $clock]} {
        foreach {name arrival} [dict get $arrivals $clock] {
          if {$name eq $group} { lappend values $arrival }
        }
      }
      if {![llength $values]} {
        puts "ROW $clock $group 0 - - -"
        continue
      }
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "ROW %s %s %d %.1f %.1f %.1f" $clock $group [llength $values] \
        [lindex $values 0] [lindex $values end] $mean]
      lappend latest [lindex $values end]
    }

    # The latest arrival must agree with the timer's own latency report
    utl::teeStringBegin
    report_clock_latency -clocks $clock -digits 2
    set report [utl::teeStringEnd]
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n} $report -> early late]} {
      puts "FAIL cannot read report_clock_latency of $clock"
    } elseif {[llength $latest] && abs($late - [tcl::mathfunc::max {*}$latest]) > 0.1} {
      puts "FAIL latest arrival of $clock is [tcl::mathfunc::max {*}$latest] ps, report_clock_latency gives $late ps"
    }
  }
  if {$macro_pins != $macros} {
    puts "FAIL $macro_pins SRAM clock pins found for $macros SRAMs"
  }
  foreach group $groups {
    if {[dict exists $unclocked $group]} {
      set names [dict get $unclocked $group]
      puts "FAIL [llength $names] $group without a clock arrival, [lindex $names 0] first"
    }
  }
  puts "DONE"
  exit 0
}

# ============================================================================
# Every mode and corner, side by side
# ============================================================================
set work        $::env(SKEW_WORK)
set timeout     $::env(SKEW_TIMEOUT)
set skew_max    $::env(SKEW_MAX_PS)
set advance_max $::env(SRAM_ADVANCE_MAX_PS)
file mkdir $work
if {![file isfile $::env(SKEW_DB)]} {
  fail_check "$::env(SKEW_DB) is missing"
}

set runs {}
foreach {mode sdc} $::env(SKEW_MODES) {
  foreach corner $corners {
    set ::env(SKEW_MODE)   $mode
    set ::env(SKEW_SDC)    $sdc
    set ::env(SKEW_CORNER) $corner
    set log [file join $work ${mode}_${corner}.log]
    set command [list timeout $timeout openroad -no_init -no_splash -threads 1 -exit [info script]]
    lappend runs [list $mode $corner $log [open "|$command >& $log" w]]
  }
}
unset ::env(SKEW_MODE)

set rows [list [list mode corner clock sinks count "min (ps)" "max (ps)" "skew (ps)" "mean (ps)" "offset (ps)"]]
set failures {}
set sources  {}
foreach run $runs {
  lassign $run mode corner log channel
  if {[catch {close $channel} message options]} {
    set status [lindex [dict get $options -errorcode] end]
    if {$status == 124} {
      lappend failures "$mode $corner: openroad timed out after $timeout s, see $log"
    } else {
      lappend failures "$mode $corner: openroad exited with $status, see $log"
    }
  }
  set handle [open $log]
  set output [read $handle]
  close $handle

  set means {}
  set done 0
  foreach line [split $output "\n"] {
    if {[regexp {^ROW (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> clock group count minimum maximum mean]} {
      set skew "-"
      set offset ""
      if {$count > 0} {
        if {![string is double -strict $minimum] || ![string is double -strict $maximum]} {
          lappend failures "$mode $corner: cannot read '$line'"
          continue
        }
        set skew [format %.1f [expr {$maximum - $minimum}]]
        dict set means $clock $group $mean
        if {$group eq "registers" && $skew > $skew_max} {
          lappend failures "$mode $corner: $clock register skew $skew ps is above $skew_max ps"
        }
        if {$group eq "srams" && [dict exists $means $clock registers]} {
          set offset [format %+.1f [expr {$mean - [dict get $means $clock registers]}]]
          if {$offset > 0} {
            lappend failures "$mode $corner: $clock SRAMs are clocked $offset ps after the register mean"
          } elseif {$corner eq "ss" && -$offset > $advance_max} {
            lappend failures "$mode $corner: $clock SRAMs are clocked [expr {-$offset}] ps ahead of the register mean, above $advance_max ps"
          }
        }
      } elseif {$group eq "registers"} {
        lappend failures "$mode $corner: $clock reaches no registers"
      }
      lappend rows [list $mode $corner $clock $group $count $minimum $maximum $skew $mean $offset]
    } elseif {[regexp {^FAIL\s+(.*)$} $line -> reason]} {
      lappend failures "$mode $corner: $reason"
    } elseif {[regexp {^PARASITICS (.*)$} $line -> parasitics]} {
      dict set sources $parasitics 1
    } elseif {$line eq "DONE"} {
      set done 1
    }
  }
  if {!$done} {
    lappend failures "$mode $corner: the run ended before its report, see $log"
  }
}

puts "clock arrival of $::env(SKEW_DB)"
print_table $rows
puts "note  late rising arrival at each clock pin, parasitics from [join [dict keys $sources] {, }]"
puts "note  offset is the SRAM mean less the register mean; limits: register skew $skew_max ps, SRAMs ahead by 0 to $advance_max ps at SS and not behind at FF"
foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures] || [llength $rows] == 1} {
  exit 1
}
