# Netlist edits for planted faults

set usage "usage: tclsh tests/faults/edit_netlist.tcl NETLIST swap INSTANCE MASTER
       tclsh tests/faults/edit_netlist.tcl NETLIST drive NET MASTER
       tclsh tests/faults/edit_netlist.tcl NETLIST connect INSTANCE PIN NET|0|1"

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
