# Worst paths of one mode

# Fail with a reason
proc fail {message} {
  puts "worst paths: FAIL $message"
  exit 1
}

# Read the run's inputs from the environment
foreach name {FLOW_SETTINGS TIMING_MODE TIMING_SDC TIMING_NETLIST TIMING_SPEF_SLOW TIMING_SPEF_FAST REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(TIMING_MODE)
set report_file $::env(REPORT_FILE)
file delete -force $report_file
set spef_files [dict create slow $::env(TIMING_SPEF_SLOW) fast $::env(TIMING_SPEF_FAST)]
# TIMING_SDC lists the mode's constraint files, read in order
foreach file [list $::env(FLOW_SETTINGS) {*}$::env(TIMING_SDC) $::env(TIMING_NETLIST) {*}[dict values $spef_files]] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
source $::env(FLOW_SETTINGS)

# Read the SS and FF views, macros in both
puts "worst paths: $mode, reading timing views"
define_corners slow fast
foreach lib [concat $lib_files $macro_lib_files] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_lib_files $macro_lib_files] {
  read_liberty -corner fast $lib
}

# Read the netlist
puts "worst paths: $mode, reading $::env(TIMING_NETLIST)"
read_verilog $::env(TIMING_NETLIST)
link_design $design_top

# Check that every cell has a timing view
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

# Read the mode's constraints with the built tree
set ::clock_tree_built 1
foreach file $::env(TIMING_SDC) {
  read_sdc $file
}
with_output_to_variable units {report_units}
if {![regexp {time 1ps} $units]} {
  fail "the time unit is not 1 ps"
}

# Read the parasitics of each corner
dict for {corner file} $spef_files {
  puts "worst paths: $mode, reading $file for $corner"
  read_spef -corner $corner $file
}

# Check the annotation
# A driver that loads nothing may lack parasitics, any other fails the run.
foreach corner {slow fast} {
  with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
  set missing 0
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
      if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr missing
      }
    } else {
      fail "unparsed annotation line: $line"
    }
  }
  if {$missing > 0} {
    fail "$missing loaded nets without parasitics at $corner"
  }
}

# Tell hold cells by master or by the name that hold repair gives
proc is_hold_cell {inst} {
  global hold_cells
  if {[regexp {(^|/)hold[0-9]+$} [get_full_name $inst]]} {
    return 1
  }
  set master [get_property $inst ref_name]
  foreach pattern $hold_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Name the clock at one end of a path, or - where there is none
# A reset port that the shift mode holds has no launching clock, and the
# timer then gives a null object rather than an empty name.
proc path_clock {path_end property} {
  set clock [get_property $path_end $property]
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_full_name $clock]
}

# Name the cause of a path from its ends
# The first rule that matches wins, so a scan input port into a scan pin counts as
# scan shift.
proc path_cause {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [path_clock $path_end startpoint_clock]
  set end_clock [path_clock $path_end endpoint_clock]
  set role [$path_end check_role]
  set start_is_port [expr {[llength [get_ports -quiet [get_full_name $start]]] > 0}]
  set end_is_port [expr {[llength [get_ports -quiet [get_full_name $end]]] > 0}]
  set start_cell [expr {$start_is_port ? "" : [$start instance]}]
  set end_cell [expr {$end_is_port ? "" : [$end instance]}]
  if {$role in {recovery removal}} {
    return "reset $role"
  }
  if {!$end_is_port && [get_property $end lib_pin_name] eq "SI"} {
    return "scan shift"
  }
  if {$start_cell ne "" && [get_property $start_cell is_memory]} {
    return "SRAM read"
  }
  if {$end_cell ne "" && [get_property $end_cell is_memory]} {
    return "SRAM input"
  }
  if {$start_is_port} {
    return "port input budget"
  }
  if {$end_is_port} {
    return "port output budget"
  }
  if {$start_clock ne $end_clock} {
    return "crossing bound"
  }
  if {$end_cell ne "" && [get_property $end_cell is_clock_gate]} {
    return "clock gate enable"
  }
  return "core logic"
}

# Collect the worst paths of one check at one corner
# Each clock is a path group of its own, so every group gives its ten worst ends
# and the ten worst of all are kept.
proc worst_paths {delay corner count} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner \
                      -group_path_count $count -endpoint_path_count 1] {
    lappend found [list [get_property $path_end slack] $path_end]
  }
  return [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
}

# Describe one path
proc path_row {path_end} {
  set start_clock [path_clock $path_end startpoint_clock]
  set end_clock [path_clock $path_end endpoint_clock]
  set hold_count 0
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {![dict exists $cells $name]} {
      dict set cells $name 1
      if {[is_hold_cell $inst]} {
        incr hold_count
      }
    }
  }
  return [dict create \
    slack [get_property $path_end slack] \
    start [get_full_name [get_property $path_end startpoint]] \
    end [get_full_name [get_property $path_end endpoint]] \
    start_clock $start_clock \
    end_clock $end_clock \
    cause [path_cause $path_end] \
    hold_cells $hold_count]
}

# Report setup at SS and hold at SS and FF
set path_count 10
set sections {{setup max slow} {hold min slow} {hold min fast}}
set channel [open $report_file w]
puts $channel "Worst paths of mode $mode"
puts $channel ""
puts $channel "netlist        $::env(TIMING_NETLIST)"
puts $channel "parasitics     slow $::env(TIMING_SPEF_SLOW), fast $::env(TIMING_SPEF_FAST)"
puts $channel "constraints    $::env(TIMING_SDC)"
set worst [dict create]
foreach section $sections {
  lassign $section check delay corner
  puts "worst paths: $mode, $check at $corner"
  set paths [worst_paths $delay $corner $path_count]
  if {[llength $paths] == 0} {
    close $channel
    fail "no $check path found at $corner in mode $mode"
  }
  puts $channel ""
  puts $channel "$check at [expr {$corner eq "slow" ? "SS" : "FF"}], [llength $paths] worst ends"
  puts $channel ""
  puts $channel [format "%3s %9s  %-8s %-8s %5s  %s" # slack_ps launch capture holds cause]
  set index 0
  foreach entry $paths {
    set row [path_row [lindex $entry 1]]
    incr index
    dict with row {
      puts $channel [format "%3d %9.1f  %-8s %-8s %5d  %s" $index $slack $start_clock $end_clock $hold_cells $cause]
      puts $channel "                from $start"
      puts $channel "                to   $end"
    }
    dict lappend worst "$check $corner" [dict get $row slack]
  }
}

# Give the verdict
# Every end with negative slack is a miss, and the report then fails. The
# misses are counted by check, corner and cause, one line each, so that a
# listed miss can be told from any other.
puts $channel ""
set misses {}
foreach section $sections {
  lassign $section check delay corner
  set corner_name [expr {$corner eq "slow" ? "SS" : "FF"}]
  set slack [tcl::mathfunc::min {*}[dict get $worst "$check $corner"]]
  puts $channel [format "worst %-5s at %s: %.1f ps" $check $corner_name $slack]
  if {$slack >= 0} {
    continue
  }
  set causes [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set cause [string map {" " _} [path_cause $path_end]]
    dict lappend causes $cause [get_property $path_end slack]
  }
  if {[dict size $causes] == 0} {
    dict set causes unsorted [list $slack]
  }
  dict for {cause slacks} $causes {
    lappend misses [format "%s/%s/%s/%s %d ends, worst %.1f ps" $check $mode $corner_name $cause \
                      [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
}
# Time the core reset into the handshake outputs
# cfg_ready and odu_valid fall with core_rst_n through a reset synchronizer's
# asynchronous clear, an arc that the timer follows only when told to, so no
# constraint can bound it. RESET_ARC_PS gives the arc's limit at SS.
if {$mode eq "func" && [info exists ::env(RESET_ARC_PS)] && $::env(RESET_ARC_PS) ne ""} {
  puts "worst paths: $mode, core reset into cfg_ready and odu_valid"
  set ::sta_preset_clear_arcs_enabled 1
  set arc_ps 0.0
  set arc_ends 0
  foreach output {cfg_ready odu_valid} {
    foreach path_end [find_timing_paths -unconstrained -from [get_ports core_rst_n] -to [get_ports $output] \
                        -path_delay max -scenes slow] {
      set arc_arrival [get_property [lindex [get_property $path_end points] end] arrival]
      set arc_ps [expr {max($arc_ps, $arc_arrival)}]
      incr arc_ends
    }
  }
  puts $channel [format "core reset to cfg_ready and odu_valid at SS: %.1f ps (at most %s ps)" $arc_ps $::env(RESET_ARC_PS)]
  if {$arc_ends != 2} {
    lappend misses "reset_arc/func/SS found $arc_ends of 2 arcs"
  } elseif {$arc_ps > $::env(RESET_ARC_PS)} {
    lappend misses [format "reset_arc/func/SS %.1f ps, above %s ps" $arc_ps $::env(RESET_ARC_PS)]
  }
}
foreach miss $misses {
  puts $channel "miss: $miss"
}
if {[llength $misses] > 0} {
  puts $channel "FAIL [llength $misses] misses in mode $mode"
} else {
  puts $channel "PASS no negative slack in mode $mode"
}
close $channel

# Print the report and set the exit status
set channel [open $report_file]
puts [read -nonewline $channel]
close $channel
exit [expr {[llength $misses] > 0}]
