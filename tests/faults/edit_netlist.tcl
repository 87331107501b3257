# Netlist edits for planted faults

set usage "usage: tclsh tests/faults/edit_netlist.tcl NETLIST swap INSTANCE MASTER
       tclsh tests/faults/edit_netlist.tcl NETLIST drive NET MASTER
       tclsh tests/faults/edit_netlist.tcl NETLIST connect INSTANCE PIN NET|0|1
       tclsh tests/faults/edit_netlist.tcl NETLIST leaf CLOCK_PORT MASTER...
       tclsh tests/faults/edit_netlist.tcl NETLIST repeater LAUNCH RECEIVER MASTER..."

# Fail with a reason
proc stop {message} {
  puts "edit_netlist: FAIL $message"
  exit 1
}

# Read the arguments
if {[llength $argv] < 4} {
  puts stderr $usage
  exit 2
}
lassign $argv netlist action
set arguments [lrange $argv 2 end]

# Read the netlist
if {[catch {open $netlist r} channel]} {
  stop "cannot read $netlist"
}
set lines [split [read $channel] "\n"]
close $channel
puts "edit_netlist: read [llength $lines] lines of $netlist"

# Return the index of the header line of an instance, or -1
# Escaped names are given without their leading backslash. A register may be
# named without the suffix that synthesis appends after a dollar sign, which
# keeps the dollar sign out of the fault's command line.
proc find_instance {name} {
  global lines
  set index 0
  set found_index -1
  set count 0
  foreach line $lines {
    if {[regexp {^\s*[A-Za-z_]\w*\s+\\?(\S+)\s*\(} $line -> found]} {
      if {$found eq $name} {
        return $index
      }
      if {[string equal -length [string length "$name\$"] "$name\$" $found]} {
        set found_index $index
        incr count
      }
    }
    incr index
  }
  if {$count > 1} {
    stop "$count registers are named $name"
  }
  return $found_index
}

# Return the index of the header line of the cell that drives a net from Y
proc find_driver {net} {
  global lines
  set pattern ".Y($net)"
  set index 0
  foreach line $lines {
    if {[string first $pattern $line] >= 0} {
      while {$index >= 0 && ![regexp {^\s*[A-Za-z_]\w*\s+\S+\s*\(} [lindex $lines $index]]} {
        incr index -1
      }
      return $index
    }
    incr index
  }
  return -1
}

# Replace the master on a header line
proc swap_master {index master} {
  global lines
  set line [lindex $lines $index]
  regexp {^(\s*)([A-Za-z_]\w*)(\s.*)$} $line -> indent old rest
  lset lines $index "$indent$master$rest"
  puts "edit_netlist: line [expr {$index + 1}] $old -> $master"
}

# Index every cell by its pins and nets
# No Liberty is read, so pin directions follow the kit's pin names. An output
# that is not listed, such as SRAM read data, ends a trace.
set output_pins {Y Q QN CON SN GCLK H L}
proc read_cells {} {
  global lines output_pins master pins header loads driver
  set name ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\(} $line -> cell_master found]} {
      set name ""
      if {$cell_master ne "module"} {
        set name $found
        set master($name) $cell_master
        set pins($name) {}
        set header($name) $index
      }
    }
    if {$name ne ""} {
      foreach {whole pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $line] {
        set net [string trim $net]
        lappend pins($name) $pin $net
        if {$pin in $output_pins} {
          set driver($net) [list $name $pin]
        } else {
          lappend loads($net) [list $name $pin]
        }
      }
      if {[string first ");" $line] >= 0} {
        set name ""
      }
    }
    incr index
  }
  puts "edit_netlist: indexed [array size master] cells"
}

# Return the full name of a cell, which may be given without its suffix
proc resolve {name} {
  global master
  if {[info exists master($name)]} {
    return $name
  }
  set found {}
  foreach candidate [array names master] {
    if {[string equal -length [string length "$name\$"] "$name\$" $candidate]} {
      lappend found $candidate
    }
  }
  if {[llength $found] == 0} {
    stop "no instance $name"
  }
  if {[llength $found] > 1} {
    stop "[llength $found] registers are named $name"
  }
  return [lindex $found 0]
}

# Classify a cell by its pins
proc is_repeater {name} {
  global pins
  return [expr {[lsort [dict keys $pins($name)]] eq {A Y}}]
}

proc is_register {name} {
  global pins
  return [expr {[dict exists $pins($name) CLK]
                && ([dict exists $pins($name) Q] || [dict exists $pins($name) QN])}]
}

# Swap a repeater to the first master of the same polarity
# Keeping the polarity keeps the logic, so only the timing changes.
proc swap_repeater {name masters} {
  global master header
  set inverting [regexp {^(CK)?INV} $master($name)]
  foreach candidate $masters {
    if {[regexp {^(CK)?INV} $candidate] == $inverting} {
      swap_master $header($name) $candidate
      return
    }
  }
  stop "$name is a $master($name) and no master of its polarity is given ($masters)"
}

switch -- $action {
  swap {
    if {[llength $arguments] != 2} {
      stop "swap takes INSTANCE MASTER"
    }
    lassign $arguments instance master
    set index [find_instance $instance]
    if {$index < 0} {
      stop "no instance $instance"
    }
    swap_master $index $master
  }
  drive {
    if {[llength $arguments] != 2} {
      stop "drive takes NET MASTER"
    }
    lassign $arguments net master
    set index [find_driver $net]
    if {$index < 0} {
      stop "no cell drives $net from a Y pin"
    }
    swap_master $index $master
  }
  connect {
    if {[llength $arguments] != 3} {
      stop "connect takes INSTANCE PIN NET|0|1"
    }
    lassign $arguments instance pin net
    if {$net in {0 1}} {
      set net "1'b$net"
    }
    set index [find_instance $instance]
    if {$index < 0} {
      stop "no instance $instance"
    }

    # Search the statement of the instance for the pin
    set done 0
    for {set line_index $index} {$line_index < [llength $lines]} {incr line_index} {
      set line [lindex $lines $line_index]
      if {[regsub "\\.$pin\\(\[^()\]*\\)" $line ".$pin\($net\)" line]} {
        lset lines $line_index $line
        puts "edit_netlist: line [expr {$line_index + 1}] $instance $pin connected to $net"
        set done 1
        break
      }
      if {[string match "*);*" $line]} {
        break
      }
    }
    if {!$done} {
      stop "instance $instance has no pin $pin"
    }
  }
  leaf {
    if {[llength $arguments] < 2} {
      stop "leaf takes CLOCK_PORT MASTER..."
    }
    set masters [lassign $arguments clock]
    read_cells
    if {![info exists loads($clock)]} {
      stop "no cell is connected to the clock port $clock"
    }

    # Walk the tree of the port through repeaters and clock gates
    set nets [list $clock]
    set walked [dict create]
    set tree 0
    set leaves {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {[dict exists $walked $net] || ![info exists loads($net)]} {
        continue
      }
      dict set walked $net 1
      set registers 0
      foreach load $loads($net) {
        lassign $load name pin
        if {$pin eq "A" && [is_repeater $name]} {
          lappend nets [dict get $pins($name) Y]
          incr tree
        } elseif {$pin eq "CLK" && [dict exists $pins($name) GCLK]} {
          lappend nets [dict get $pins($name) GCLK]
        } elseif {$pin eq "CLK" && [is_register $name]} {
          incr registers
        }
      }
      if {$registers > 0 && $net ne $clock && [is_repeater [lindex $driver($net) 0]]} {
        lappend leaves [list [lindex $driver($net) 0] $registers]
      }
    }
    puts "edit_netlist: $clock has $tree repeaters, [llength $leaves] of them drive registers"
    if {[llength $leaves] == 0} {
      stop "no repeater of the $clock tree drives a register"
    }

    # Take the leaf with the most registers, the first by name among equals
    set leaves [lsort -integer -decreasing -index 1 [lsort -index 0 $leaves]]
    lassign [lindex $leaves 0] leaf registers
    puts "edit_netlist: leaf $leaf ($master($leaf)) drives $registers registers of $clock"
    swap_repeater $leaf $masters
  }
  repeater {
    if {[llength $arguments] < 3} {
      stop "repeater takes LAUNCH RECEIVER MASTER..."
    }
    set masters [lassign $arguments launch_name receiver_name]
    read_cells
    set launch [resolve $launch_name]
    set receiver [resolve $receiver_name]
    if {![is_register $launch] || ![is_register $receiver]} {
      stop "$launch_name and $receiver_name must both be registers"
    }

    # Search forward from the launching flop to the D pin of the receiver
    # Loads are taken in order of name, so the path does not depend on the
    # order of the netlist. The search stops at every other register.
    set previous [dict create $launch ""]
    set front {}
    foreach {pin net} $pins($launch) {
      if {$pin in {Q QN}} {
        lappend front [list $net $launch]
      }
    }
    set found 0
    while {!$found && [llength $front] > 0} {
      set next {}
      foreach item $front {
        lassign $item net from
        if {![info exists loads($net)]} {
          continue
        }
        foreach load [lsort -index 0 $loads($net)] {
          lassign $load name pin
          if {$name eq $receiver && $pin eq "D"} {
            dict set previous $receiver $from
            set found 1
            break
          }
          if {[dict exists $previous $name] || [is_register $name]} {
            continue
          }
          dict set previous $name $from
          foreach {out out_net} $pins($name) {
            if {$out in $output_pins} {
              lappend next [list $out_net $name]
            }
          }
        }
        if {$found} {
          break
        }
      }
      set front $next
    }
    if {!$found} {
      stop "no path from $launch to the D pin of $receiver"
    }

    # Take the first repeater on the path
    set path {}
    for {set name [dict get $previous $receiver]} {$name ne $launch} {set name [dict get $previous $name]} {
      set path [linsert $path 0 $name]
    }
    puts "edit_netlist: path $launch -> [join [lmap name $path {format "%s (%s)" $name $master($name)}] { -> }] -> $receiver"
    set first ""
    foreach name $path {
      if {[is_repeater $name]} {
        set first $name
        break
      }
    }
    if {$first eq ""} {
      stop "no repeater between $launch and $receiver"
    }
    swap_repeater $first $masters
  }
  default {
    puts stderr $usage
    exit 2
  }
}

# Write the netlist back in place
set channel [open $netlist.edit w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file rename -force $netlist.edit $netlist
puts "edit_netlist: wrote $netlist"
