# Mode constraints of the closed block

source $::env(FLOW_SETTINGS)
set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set mode_sdc $::env(VIEWS_SDC)
set_thread_count $thread_count

# Read both corners and the extracted routes
define_corners slow fast
foreach lib [concat $lib_files $macro_lib_files] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_lib_files $macro_lib_files] {
  read_liberty -corner fast $lib
}
read_db $layout_dir/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/6_final.spef
}

# Resolve the port budgets against the routed clock trees
set clock_tree_built 1
foreach file_name $mode_sdc {
  read_sdc $file_name
}
puts "Constraints of mode $mode"
report_worst_slack -max
report_worst_slack -min

# Write the constraints as the timer holds them
set raw_file $views_dir/ul_cwm_$mode.sdc.raw
write_sdc -no_timestamp $raw_file

# Split a file into commands, each with the comment block right above it
proc sdc_commands {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  regsub -all {\\\n\s*} $text { } text
  set commands {}
  set comment {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string match #* $line]} {
      lappend comment $line
    } elseif {$line eq ""} {
      set comment {}
    } else {
      lappend commands [list $comment $line]
      set comment {}
    }
  }
  return $commands
}

# Name the objects that follow an option, or the first object list
proc command_objects {command {option ""}} {
  if {$option ne ""} {
    set start [string first " $option " $command]
    if {$start < 0} {
      return {}
    }
    set command [string range $command [expr {$start + [string length $option] + 2}] end]
    regsub {\s-(to|through|rise_to|fall_to|from)\s.*$} $command {} command
  } else {
    regsub {^\S+\s+} $command {} command
  }
  set objects {}
  set pattern {\[get_\w+\s+(?:\{([^\}]*)\}|([^\]\{\s][^\]]*))\]}
  foreach {match braced bare} [regexp -all -inline $pattern $command] {
    lappend objects {*}$braced {*}$bare
  }
  return $objects
}

proc command_kind {command} {
  set kind [lindex [split $command] 0]
  foreach flag {-setup -hold -rise -fall} {
    if {[regexp "\\s${flag}(\\s|\$)" $command]} {
      append kind " $flag"
    }
  }
  return $kind
}

proc matches_any {names patterns} {
  foreach name $names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

# Collect the reasons of the source exceptions
# A false path that follows a bound on the same objects also takes the bound's
# reason, since its own comment often only refers back to it.
set exception_kinds {set_false_path set_max_delay set_min_delay set_multicycle_path
  set_case_analysis set_disable_timing set_clock_groups}
set source_exceptions {}
set previous {}
set source_entries {}
foreach file_name $mode_sdc {
  lappend source_entries {*}[sdc_commands $file_name]
}
foreach entry $source_entries {
  lassign $entry comment command
  if {[lindex [split $command] 0] ni $exception_kinds} {
    set previous {}
    continue
  }
  if {![llength $comment]} {
    error "$mode_sdc gives no reason for: $command"
  }
  set exception [dict create kind [command_kind $command] reason $comment \
    from [command_objects $command -from] to [command_objects $command -to] \
    objects [command_objects $command]]
  if {[llength $previous] && [dict get $previous objects] eq [dict get $exception objects]} {
    dict set exception reason [concat [dict get $previous reason] $comment]
  }
  lappend source_exceptions $exception
  set previous $exception
}

# Find the reasons of one written exception
# Every object of the exception must be covered by a source exception of its kind.
proc exception_reasons {command source_exceptions} {
  set kind [command_kind $command]
  set from [command_objects $command -from]
  set to [command_objects $command -to]
  if {![llength $from] && ![llength $to]} {
    set from [command_objects $command]
  }
  set reasons {}
  set covered {}
  foreach exception $source_exceptions {
    if {[dict get $exception kind] ne $kind} {
      continue
    }
    set from_patterns [dict get $exception from]
    if {![llength $from_patterns] && ![llength [dict get $exception to]]} {
      set from_patterns [dict get $exception objects]
    }
    set to_patterns [dict get $exception to]
    if {[llength $from_patterns] && ![matches_any $from $from_patterns]} {
      continue
    }
    if {[llength $to_patterns] && ![matches_any $to $to_patterns]} {
      continue
    }
    foreach line [dict get $exception reason] {
      if {$line ni $reasons} {
        lappend reasons $line
      }
    }
    foreach name $from {
      if {[matches_any [list $name] $from_patterns]} {
        dict set covered $name 1
      }
    }
  }
  foreach name $from {
    if {![dict exists $covered $name]} {
      error "no reason in the source constraints for $kind on $name"
    }
  }
  return $reasons
}

# Write the constraints with a title and a reason above every exception
# The writer's own header names its version and libraries, so it is left out
# to keep the file the same from one tool update to the next.
set raw [open $raw_file]
set lines [split [string trimright [read $raw] \n] \n]
close $raw
set sdc [open $views_dir/ul_cwm_$mode.sdc w]
puts $sdc "# Generated by make views (flow/views_sdc.tcl) from the routed ul_cwm and [join $mode_sdc {, }]. Do not edit."
puts $sdc "# Port delays count from the register clock pin nearest the mean clock arrival (-reference_pin)."
set in_header 1
set exception_count 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {$in_header && [string match #* $line]} {
    continue
  }
  set in_header 0
  if {[lindex [split $line] 0] ni $exception_kinds} {
    puts $sdc $line
    continue
  }
  set command_lines [list $line]
  while {[string index [lindex $command_lines end] end] eq "\\"} {
    incr index
    lappend command_lines [lindex $lines $index]
  }
  set command [join [lmap part $command_lines {string trimright $part \\}] " "]
  puts $sdc ""
  foreach reason [exception_reasons $command $source_exceptions] {
    puts $sdc $reason
  }
  puts $sdc [join $command_lines \n]
  incr exception_count
}
close $sdc
file delete $raw_file
puts "Wrote $views_dir/ul_cwm_$mode.sdc with $exception_count exceptions, each with its reason"
