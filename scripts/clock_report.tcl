# Clock tree report

# Fail with a reason
proc fail {message} {
  puts "clock report: FAIL $message"
  exit 1
}

# Read the run's inputs from the environment
foreach name {FLOW_SETTINGS SDC_FILE TIMING_NETLIST TIMING_SPEF_SLOW TIMING_SPEF_FAST REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# Delete the old report, so that a run that stops early leaves none
set report_file $::env(REPORT_FILE)
file delete -force $report_file
set spef_files [dict create slow $::env(TIMING_SPEF_SLOW) fast $::env(TIMING_SPEF_FAST)]
foreach file [list $::env(FLOW_SETTINGS) $::env(SDC_FILE) $::env(TIMING_NETLIST) {*}[dict values $spef_files]] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
source $::env(FLOW_SETTINGS)

# Read the SS and FF views, macros in both
puts "clock report: reading timing views"
define_corners slow fast
foreach lib [concat $lib_files $macro_lib_files] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_lib_files $macro_lib_files] {
  read_liberty -corner fast $lib
}

# Read the netlist
puts "clock report: reading $::env(TIMING_NETLIST)"
read_verilog $::env(TIMING_NETLIST)
link_design $design_top

# Check that every cell has a timing view
# Taps, fill and decaps have none and carry no timing.
set unlinked {}
foreach master [lsort -unique [lmap inst [get_cells *] {get_property $inst ref_name}]] {
  if {[llength [get_lib_cells -quiet */$master]] == 0
      && ![string match TAPCELL* $master] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
    lappend unlinked $master
  }
}
if {[llength $unlinked] > 0} {
  fail "cells without a timing view: $unlinked"
}

# Read the constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
with_output_to_variable units {report_units}
if {![regexp {time 1ps} $units]} {
  fail "the time unit is not 1 ps"
}

# Read the parasitics of each corner
# A -name here would keep the parasitics away from the corner's timing.
dict for {corner file} $spef_files {
  puts "clock report: reading $file for $corner"
  read_spef -corner $corner $file
}

# Check the annotation
# Outputs that drive nothing, such as unused SRAM read bits, have no parasitics
# and are allowed. Any loaded net without them fails the run.
foreach corner {slow fast} {
  with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      if {$count > 0} {
        fail "$count partially annotated nets at $corner"
      }
    } elseif {[regexp {^Found \d+ unannotated drivers\.$} $line] || [string trim $line] eq ""} {
      continue
    } elseif {[regexp {^\s*(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] == 0} {
        fail "unannotated driver $name not found"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "NULL" && [llength $net] > 0
          && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing $name
      }
    } else {
      fail "unparsed annotation line: $line"
    }
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] loaded nets without parasitics at $corner, first [lindex $missing 0]"
  }
}

# Return the wire capacitance of a net at a corner
proc wire_capacitance {net corner} {
  with_output_to_variable text [list report_net -scene $corner -digits 3 [get_full_name $net]]
  if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?\n} $text -> low high]} {
    fail "no wire capacitance reported for [get_full_name $net] at $corner"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# Return {clock {early late}} of the rising clock edges that reach a pin rising
proc rise_arrivals {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set found {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge early late]} {
      fail "unparsed arrival at [get_full_name $pin]: $line"
    }
    if {$edge eq "^" && [string is double -strict $early] && [string is double -strict $late]} {
      dict set found $clock [list $early $late]
    }
  }
  return $found
}

# Return {early late} of one clock at a pin
# Every sink is rising edge, so a sink that the clock reaches only inverted fails.
proc rise_arrival {pin clock corner} {
  set found [rise_arrivals $pin $corner]
  if {![dict exists $found $clock]} {
    fail "$clock does not reach [get_full_name $pin] rising at $corner"
  }
  return [dict get $found $clock]
}

# Sort the macro clock pins by clock
# Not every SRAM clock pin is a register clock in its Liberty view (the elastic
# buffers' write clock is not), so the macros' clock pins are taken from the cells.
set macro_sinks {}
foreach inst [get_cells -quiet -filter "is_memory || is_macro" *] {
  foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock && direction == input"] {
    set clocks [dict keys [rise_arrivals $pin slow]]
    if {[llength $clocks] == 0} {
      fail "no clock reaches the macro clock pin [get_full_name $pin]"
    }
    foreach clock $clocks {
      dict lappend macro_sinks $clock $pin
    }
  }
}

# Measure every clock at each corner
# Skew is the spread of sink arrivals under one derate (late, then early) and the
# worse of the two is kept. The derate between launch and capture is already in
# the setup and hold checks.
set skew_limit 60.0
set insertion_limit 380.0
set rows {}
set misses {}
set clocked [dict create]
foreach clock $clock_ports {
  set clock_object [get_clocks -quiet $clock]
  if {[llength $clock_object] == 0} {
    fail "clock $clock is not defined"
  }
  if {![get_property $clock_object is_propagated]} {
    fail "clock $clock is not propagated"
  }

  # Collect the register sinks, without clock gates and macros
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    if {![get_property $inst is_clock_gate] && ![get_property $inst is_memory] && ![get_property $inst is_macro]} {
      lappend registers $pin
      dict set clocked [get_full_name $pin] 1
    }
  }

  # Add the macro clock pins that this clock reaches
  set macros {}
  if {[dict exists $macro_sinks $clock]} {
    set macros [dict get $macro_sinks $clock]
  }
  set sinks [concat $registers $macros]
  if {[llength $sinks] == 0} {
    fail "no sinks found for $clock"
  }
  puts "clock report: $clock has [llength $registers] register and [llength $macros] macro sinks"

  foreach corner {slow fast} {
    # Check that the corner times with wires
    set port_net [get_nets -quiet $clock]
    if {[llength $port_net] == 0} {
      fail "no net named $clock at the clock pin"
    }
    if {[wire_capacitance $port_net $corner] <= 0} {
      fail "the net of $clock has no wire capacitance at $corner"
    }

    lassign [rise_arrival [get_ports $clock] $clock $corner] source_early source_late
    set early_min 1e9
    set early_max -1e9
    set late_min 1e9
    set late_max -1e9
    set latest ""
    set earliest ""
    foreach pin $sinks {
      lassign [rise_arrival $pin $clock $corner] early late
      if {$early < $early_min} {
        set earliest [get_full_name $pin]
      }
      set early_min [expr {min($early_min, $early)}]
      set early_max [expr {max($early_max, $early)}]
      set late_min [expr {min($late_min, $late)}]
      if {$late > $late_max} {
        set late_max $late
        set latest [get_full_name $pin]
      }
    }
    set insertion [expr {$late_max - $source_late}]
    set skew [expr {max($late_max - $late_min, $early_max - $early_min)}]
    set result PASS
    if {$skew > $skew_limit} {
      set result FAIL
      lappend misses [format "%s %s skew %.1f ps over %.0f ps" $clock $corner $skew $skew_limit]
    }
    if {$insertion > $insertion_limit} {
      set result FAIL
      lappend misses [format "%s %s insertion %.1f ps over %.0f ps" $clock $corner $insertion $insertion_limit]
    }
    lappend rows [list $clock $corner [llength $registers] [llength $macros] \
      [expr {$early_min - $source_early}] $insertion $skew $result $earliest $latest]
  }
}

# Check that every register is a sink of some clock
# A register that no clock reaches would drop out of the skew silently.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_clock_gate] || [get_property $inst is_memory] || [get_property $inst is_macro]} {
    continue
  }
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] registers are reached by none of $clock_ports, first [lindex $unclocked 0]"
}
puts "clock report: all [dict size $clocked] register sinks belong to a clock"

# Write the report
set channel [open $report_file w]
puts $channel "Clock tree report"
puts $channel ""
puts $channel "netlist        $::env(TIMING_NETLIST)"
puts $channel "parasitics     slow $::env(TIMING_SPEF_SLOW), fast $::env(TIMING_SPEF_FAST)"
puts $channel "constraints    $::env(SDC_FILE)"
puts $channel [format "limits         skew %.0f ps, insertion %.0f ps" $skew_limit $insertion_limit]
puts $channel ""
puts $channel [format "%-9s %-6s %9s %6s %9s %9s %6s %s" \
  clock corner registers macros earliest insertion skew result]
foreach row $rows {
  lassign $row clock corner registers macros earliest insertion skew result
  puts $channel [format "%-9s %-6s %9d %6d %9.1f %9.1f %6.1f %s" \
    $clock $corner $registers $macros $earliest $insertion $skew $result]
}
puts $channel ""
if {[llength $misses] > 0} {
  foreach miss $misses {
    puts $channel "miss: $miss"
  }
  puts $channel "FAIL [llength $misses] of [llength $rows] clock and corner pairs miss a limit"
} else {
  puts $channel "PASS all [llength $rows] clock and corner pairs within the limits"
}

# Name the earliest and latest sink of each row
puts $channel ""
foreach row $rows {
  lassign $row clock corner registers macros earliest insertion skew result earliest_sink latest_sink
  puts $channel "$clock $corner earliest $earliest_sink"
  puts $channel "$clock $corner latest   $latest_sink"
}
close $channel

# Print the report and set the exit status
set channel [open $report_file]
puts [read -nonewline $channel]
close $channel
if {[llength $misses] > 0} {
  exit 1
}
exit 0
