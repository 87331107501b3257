# Hold cell census

# Fail with a reason
proc fail {message} {
  puts "hold cells: FAIL $message"
  exit 1
}

# Read the run's inputs from the environment
foreach name {FLOW_SETTINGS HOLD_INPUT REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set input $::env(HOLD_INPUT)
set report_file $::env(REPORT_FILE)
file delete -force $report_file
foreach file [list $::env(FLOW_SETTINGS) $input] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
source $::env(FLOW_SETTINGS)

# Read the layout
# A DEF needs the physical views first, while a database carries its own.
puts "hold cells: reading $input"
switch -- [file extension $input] {
  .odb {
    read_db $input
  }
  .def {
    read_lef $tech_lef
    foreach lef [concat $cell_lef_files $macro_lef_files] {
      read_lef $lef
    }
    read_def $input
  }
  default {
    fail "$input is neither a database (.odb) nor a DEF (.def)"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $input"
}

# Name the hold cells
# Hold repair names each cell it inserts hold<N>, whichever master it picks. Cells of
# the delay masters count under any name, since later repairs may resize them.
proc is_hold_cell {inst} {
  global hold_cells
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    return 1
  }
  set master [[$inst getMaster] getName]
  foreach pattern $hold_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Trace a clock pin back to its clock port
# Buffers, inverters and clock gates pass the clock on.
proc clock_source {iterm} {
  global clock_port_of
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "-"
  }
  set start $net
  if {[info exists clock_port_of($start)]} {
    return $clock_port_of($start)
  }
  set port "-"
  for {set depth 0} {$depth < 64} {incr depth} {
    set found ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set found [$bterm getName]
      }
    }
    if {$found ne ""} {
      set port $found
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  set clock_port_of($start) $port
  return $port
}

# Return the clock pin that captures a macro input
# The elastic-buffer files write on wclk and read on rclk, every other SRAM has clk.
proc macro_clock_pin {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[$inst findITerm clk] ne "NULL"} {
    return [$inst findITerm clk]
  }
  if {[string match w* $pin]} {
    return [$inst findITerm wclk]
  }
  return [$inst findITerm rclk]
}

# Sort one sink pin into a class and a clock
# A sink that is neither a macro nor a register pin is logic on the way to one, and
# takes the class of the registers that it reaches.
proc sink_class {iterm} {
  global scan_flop_base
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [list sram [clock_source [macro_clock_pin $iterm]]]
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return [list logic -]
  }
  if {$pin eq "SI" && [string match "${scan_flop_base}_*" [$master getName]]} {
    return [list scan [clock_source $clock_pin]]
  }
  return [list functional [clock_source $clock_pin]]
}

# Find the pins that a hold cell's chain ends on
proc chain_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_hold_cell $load]} {
          if {![dict exists $seen [$load getName]]} {
            dict set seen [$load getName] 1
            lappend queue $load
          }
        } else {
          lappend sinks $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        lappend sinks $bterm
      }
    }
  }
  return $sinks
}

# Follow logic forward to its registers
# Hold repair may pad a pin of the logic in front of a register. The walk stops at
# the first registers, macros or ports, and at a bound that no real cone reaches.
proc logic_class {iterm} {
  set classes {}
  set clocks {}
  set queue [list [$iterm getInst]]
  set seen [dict create]
  set steps 0
  while {[llength $queue] > 0 && $steps < 2000} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr steps
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        lassign [sink_class $load] class clock
        if {$class eq "logic"} {
          set name [[$load getInst] getName]
          if {![dict exists $seen $name]} {
            dict set seen $name 1
            lappend queue [$load getInst]
          }
        } else {
          lappend classes $class
          lappend clocks $clock
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend classes output
        lappend clocks -
      }
    }
  }
  return [list [lsort -unique $classes] [lsort -unique $clocks]]
}

# Tell whether a hold cell's fan-in reaches an input port
# The walk goes back through logic to the first registers, macros and ports, and
# stops at a bound. The short path that needs the cell is then the port's, since
# an input's budget starts at the mean clock arrival with no launch delay.
proc from_input_port {inst} {
  global clock_ports
  set queue [list [[$inst findITerm A] getNet]]
  set seen [dict create]
  while {[llength $queue] > 0 && [dict size $seen] < 500} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_ports} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock] || [$cell findITerm CLK] ne "NULL"} {
      continue
    }
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return 0
}

# Classify every hold cell
# A cell whose chain ends on several kinds of pin counts once, under the first of
# sram, scan, functional and output. Functional cells behind an input port count
# apart, since the port's input budget sets their delay.
set class_order {sram scan port functional output}
set counts [dict create]
set clocks_seen {}
set total 0
set mixed 0
set through_logic 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr total
  set classes {}
  set clocks {}
  foreach sink [chain_sinks $inst] {
    if {[string match *dbBTerm* $sink]} {
      lappend classes output
      lappend clocks -
      continue
    }
    lassign [sink_class $sink] class clock
    if {$class eq "logic"} {
      incr through_logic
      lassign [logic_class $sink] logic_classes logic_clocks
      lappend classes {*}$logic_classes
      lappend clocks {*}$logic_clocks
    } else {
      lappend classes $class
      lappend clocks $clock
    }
  }
  set classes [lsort -unique $classes]
  set clocks [lsort -unique $clocks]
  if {[llength $classes] > 1} {
    incr mixed
  }
  set class unknown
  foreach candidate $class_order {
    if {$candidate in $classes} {
      set class $candidate
      break
    }
  }
  if {$class eq "functional" && [from_input_port $inst]} {
    set class port
  }
  set clock [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : ([llength $clocks] == 0 ? "-" : "several")}]
  dict incr counts "$class $clock"
  if {$clock ni $clocks_seen} {
    lappend clocks_seen $clock
  }
}
if {$total == 0} {
  fail "no hold cells in $input"
}

# Order the clock columns as the flow names them
set columns {}
foreach clock [concat $clock_ports [lsort $clocks_seen]] {
  if {$clock in $clocks_seen && $clock ni $columns} {
    lappend columns $clock
  }
}

# Write the table
set labels [dict create \
  sram "SRAM input" scan "scan shift" port "input port" functional "functional" \
  output "output port" unknown "unknown"]
set channel [open $report_file w]
puts $channel "Hold cells of $input"
puts $channel ""
set header [format "%-12s" class]
foreach clock $columns {
  append header [format " %9s" $clock]
}
append header [format " %7s" total]
puts $channel $header
set column_totals [dict create]
foreach class [concat $class_order unknown] {
  set row_total 0
  set line [format "%-12s" [dict get $labels $class]]
  foreach clock $columns {
    set count [expr {[dict exists $counts "$class $clock"] ? [dict get $counts "$class $clock"] : 0}]
    append line [format " %9d" $count]
    incr row_total $count
    dict incr column_totals $clock $count
  }
  if {$row_total == 0 && $class in {port output unknown}} {
    continue
  }
  append line [format " %7d" $row_total]
  puts $channel $line
}
set line [format "%-12s" total]
foreach clock $columns {
  append line [format " %9d" [dict get $column_totals $clock]]
}
append line [format " %7d" $total]
puts $channel $line
puts $channel ""
puts $channel "cells whose chain ends on several kinds of pin: $mixed"
puts $channel "chain ends on logic ahead of a register: $through_logic"
close $channel

# Print the table and set the exit status
# A hold cell that leads to no register, macro or port is a fault of the census.
set channel [open $report_file]
puts [read -nonewline $channel]
close $channel
if {[dict size [dict filter $counts key "unknown *"]] > 0} {
  fail "some hold cells lead to no register, macro or port"
}
exit 0
