# ============================================================================
# views.tcl : hand-off views of a revision's final database
# ============================================================================
set flow_out  $::env(FLOW_OUT)
set views_out $::env(VIEWS_OUT)
set step      $::env(VIEWS_STEP)

suppress_message STA 1212

# A view appears only once it is complete
proc finish_view {path} {
  file rename -force $path.partial $path
}

# The revision's SDC with every project constraint file that it sources
# written in place, so that the ECO's copy stands alone. Without drivers,
# set_driving_cell is left out.
proc inline_sdc {path {drivers 1}} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set lines {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> sourced]} {
      lappend lines "# from $sourced"
      lappend lines {*}[inline_sdc $sourced $drivers]
      lappend lines "# end of $sourced"
      continue
    }
    if {!$drivers && [regexp {^\s*set_driving_cell\s} $line]} {
      incr ::drivers_dropped
      continue
    }
    lappend lines $line
  }
  return $lines
}

proc write_sdc_copy {path lines} {
  set handle [open $path.partial w]
  puts $handle [join $lines \n]
  close $handle
  finish_view $path
}

if {$step eq "layout"} {
  read_db $flow_out/6_final.odb
  set block  [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]

  # --------------------------------------------------------------------------
  # Abstract
  # --------------------------------------------------------------------------
  # Every layer that the block uses is blocked over the whole outline, so the
  # chip reaches the block only at its pins.
  write_abstract_lef -bloat_occupied_layers $views_out/khadi_qm.lef.partial
  finish_view $views_out/khadi_qm.lef

  # --------------------------------------------------------------------------
  # Pin order
  # --------------------------------------------------------------------------
  # West and east pins are listed south to north, north and south pins west
  # to east. The supply pins are the M9 straps over the block, listed west to
  # east.
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        if {$supply} {
          set edge top
          set key $x
        } elseif {[$box xMin] == [$die xMin]} {
          set edge west
          set key $y
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
          set key $y
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south
          set key $x
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
          set key $x
        } else {
          utl::error FLW 100 "pin $name at ($x, $y) um lies on no die edge"
        }
        set size [format "%.3f x %.3f" [expr {[$box getDX] / $micron}] [expr {[$box getDY] / $micron}]]
        dict lappend pins $edge [list $key $name [string tolower [$bterm getIoType]] \
          [[$box getTechLayer] getName] $x $y $size]
      }
    }
  }

  set handle [open $views_out/pin_order.txt.partial w]
  puts $handle "# khadi_qm pin order of the $::env(FLOW_VARIANT) revision, from $flow_out/6_final.odb"
  puts $handle [format "# die %.3f x %.3f um; x and y give each shape's centre" \
    [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}]]
  puts $handle [format "%-6s %5s  %-18s %-6s %-5s %10s %10s  %s" \
    edge order pin dir layer x_um y_um size_um]
  foreach edge {west north east south top} {
    if {![dict exists $pins $edge]} continue
    set order 0
    foreach entry [lsort -real -index 0 [dict get $pins $edge]] {
      lassign $entry key name direction layer x y size
      puts $handle [format "%-6s %5d  %-18s %-6s %-5s %10.3f %10.3f  %s" \
        $edge [incr order] $name $direction $layer $x $y $size]
    }
    utl::info FLW 101 "$order pin shapes on the $edge"
  }
  close $handle
  finish_view $views_out/pin_order.txt

  # --------------------------------------------------------------------------
  # Constraints by mode
  # --------------------------------------------------------------------------
  foreach {mode sdc} $::env(VIEWS_MODES) {
    set lines [concat [list "# khadi_qm $mode mode, $::env(FLOW_VARIANT) revision, from $sdc"] [inline_sdc $sdc]]
    write_sdc_copy $views_out/$mode.sdc $lines
  }

  # write_timing_model adds the clock port's driver delay to every arc of the
  # model, which the chip's own timing then counts a second time, so the
  # models are written from the functional constraints without port drivers.
  set ::drivers_dropped 0
  set sdc [dict get $::env(VIEWS_MODES) func]
  set lines [inline_sdc $sdc 0]
  if {!$::drivers_dropped || [string match *set_driving_cell* [join $lines \n]]} {
    utl::error FLW 102 "the drivers of $sdc could not be taken out for the timing models"
  }
  set lines [concat [list "# khadi_qm func mode for the timing models, from $sdc, without port drivers"] $lines]
  write_sdc_copy $views_out/timing_model.sdc $lines
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------
# One corner a session, because with several loaded every model took the
# slow corner's clock-to-output. The one extraction serves every corner, as
# the kit has a single RC rule set.
set corner $::env(VIEWS_CORNER)
foreach file [concat $::env(LIB_[string toupper $corner]) $::env(MACRO_LIBS)] {
  read_liberty $file
}
read_db $flow_out/6_final.odb
read_spef $flow_out/6_final.spef

set clock_tree_built 1
read_sdc $views_out/timing_model.sdc

write_timing_model -library_name khadi_qm_$corner -cell_name khadi_qm $views_out/$corner.lib.partial
finish_view $views_out/$corner.lib
