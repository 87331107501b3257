# Stage reports

# Measure skew, insertion and slew of every clock
# Register and macro clock pins count as sinks, clock gates do not. The late
# arrival gives the slow corner and the early arrival the fast one, each under
# its own derate, and the slew is the slow corner's, which bounds the typical.
proc clock_figures {clocks} {
  set figures {}
  foreach clock $clocks {
    foreach corner {slow fast} {
      set early 1e9
      set late -1e9
      set macro_early 1e9
      set macro_late -1e9
      set register_early 1e9
      set register_late -1e9
      set slew 0.0
      set count 0
      set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
      foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {[string match ICG* $master]} {
          continue
        }
        set arrival [get_property $pin $property]
        if {$arrival eq "" || abs($arrival) > 1e6} {
          continue
        }
        incr count
        set early [expr {min($early, $arrival)}]
        set late [expr {max($late, $arrival)}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        if {[string match fake* $master]} {
          set macro_early [expr {min($macro_early, $arrival)}]
          set macro_late [expr {max($macro_late, $arrival)}]
        } else {
          set register_early [expr {min($register_early, $arrival)}]
          set register_late [expr {max($register_late, $arrival)}]
        }
      }
      dict set figures "$clock $corner" [dict create sinks $count \
        insertion $late skew [expr {$late - $early}] slew $slew \
        register_skew [expr {$register_late - $register_early}] \
        macro_early $macro_early macro_late $macro_late]
    }
  }
  return $figures
}

# Print clock figures as a table
proc print_clock_figures {channel figures} {
  puts $channel [format "%-9s %-6s %6s %9s %7s %9s %7s %14s" \
    clock corner sinks insertion skew registers slew macro_arrival]
  dict for {key row} $figures {
    lassign $key clock corner
    dict with row {
      set window "-"
      if {$macro_early < 1e8} {
        set window [format "%.0f..%.0f" $macro_early $macro_late]
      }
      puts $channel [format "%-9s %-6s %6d %9.1f %7.1f %9.1f %7.1f %14s" \
        $clock $corner $sinks $insertion $skew $register_skew $slew $window]
    }
  }
}

# Count instances by kind
# Taps, fill and the macros are left out of the budget count.
proc instance_counts {block} {
  set counts [dict create instances 0 budget 0 clock_buffers 0 hold_cells 0 buffers 0 fill 0 taps 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr counts instances
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts fill
      continue
    }
    if {![$master isBlock]} {
      dict incr counts budget
    }
    if {[string match HB* $name]} {
      dict incr counts hold_cells
    } elseif {[string match BUF* $name]} {
      if {[[$inst findITerm Y] getNet] ne "NULL" && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
        dict incr counts clock_buffers
      } else {
        dict incr counts buffers
      }
    }
  }
  return $counts
}

# Write a stage summary file and print it
proc write_summary {file pairs} {
  set channel [open $file w]
  foreach {label value} $pairs {
    puts $channel "$label $value"
    puts "$label $value"
  }
  close $channel
}

# Read the constraints of the built tree
# The SRAM views hold the macros' 50 ps of hold as library checks, so the macro
# clock pins keep the clock's own uncertainty. A further 58 ps on those pins
# counted the SRAM hold twice and more than doubled the bank input hold cells.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_extra_constraints
  free_scan_enable
}

# Print setup and hold at both corners
proc timing_summary {} {
  set pairs {}
  foreach {label delay} {setup max hold min} {
    lappend pairs ${label}_wns_ps [format %.1f [sta::worst_slack -$delay]]
    lappend pairs ${label}_tns_ps [format %.1f [sta::total_negative_slack -$delay]]
  }
  return $pairs
}

# Count the router's violations
# The router writes its report only at the end, so a missing file is an error.
proc count_router_violations {file} {
  if {![file exists $file]} {
    utl::error FLW 10 "The router left no violation report $file."
  }
  set count 0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string match -nocase "*violation type*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}
