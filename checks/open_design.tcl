# ============================================================================
# open_design.tcl : design reading and verdicts for the checks
# ============================================================================

proc fail_check {message} {
  puts "FAIL  $message"
  exit 1
}

# A database as it is, or a DEF or netlist on the kit's LEFs
proc open_design {path} {
  if {![file isfile $path]} {
    fail_check "$path is missing"
  }
  switch -glob -- $path {
    *.odb {
      read_db $path
    }
    *.def -
    *.v {
      read_lef $::env(TECH_LEF)
      foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
      }
      if {[string match *.def $path]} {
        read_def $path
      } else {
        # Only the netlist's cells are needed here, not their timing
        suppress_message ORD 2011
        read_verilog $path
        link_design khadi_qm
      }
    }
    default {
      fail_check "$path is not a database, DEF or netlist"
    }
  }
  if {[ord::get_db_block] eq "NULL"} {
    fail_check "$path holds no design"
  }
  return [ord::get_db_block]
}

# Taps, fillers and decaps carry no logic
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST
                                       ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT
                                       ENDCAP_BOTTOMRIGHT}}]
}

proc print_table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  foreach row $rows {
    set line ""
    foreach cell $row width $widths {
      append line [format "%-*s  " $width $cell]
    }
    puts [string trimright $line]
  }
}
