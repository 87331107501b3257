# Scan chain order by clock leaf

set block [ord::get_db_block]

# Tell scan flops and the cells that repair put on a shift wire
proc is_scan_flop {inst} {
  global scan_flop_base
  return [string match "${scan_flop_base}_*" [[$inst getMaster] getName]]
}
proc is_wire_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Find the next link of a chain from a net
# The shift wire may pass buffers and inverter pairs of earlier repairs, and a flop
# output also feeds logic, so the walk goes through those cells only and expects one
# scan input or chain end at the far end. Only the cells between the net and that
# pin belong to the shift wire.
proc next_link {start} {
  set found {}
  set queue [list $start]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        lappend found $iterm
      } elseif {[is_wire_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  set buffers {}
  set inversions 0
  if {[llength $found] == 1} {
    set net [[lindex $found 0] getNet]
    while {$net ne $start} {
      set buffer [[$net getFirstOutput] getInst]
      lappend buffers $buffer
      if {[regexp {^(INV|CKINV)} [[$buffer getMaster] getName]]} {
        incr inversions
      }
      set net [[$buffer findITerm A] getNet]
    }
  }
  if {$inversions % 2} {
    utl::error FLW 21 "The shift wire from [$start getName] inverts."
  }
  return [list $found $buffers]
}

# Read every chain in its stitched order
set chains {}
set wire_buffers [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    lassign [next_link $net] found buffers
    foreach buffer $buffers {
      dict set wire_buffers [$buffer getName] $buffer
    }
    if {[llength $found] != 1} {
      utl::error FLW 20 "Scan chain $chain forks or stops after [llength $members] flops."
    }
    set inst [[lindex $found 0] getInst]
    if {![is_scan_flop $inst]} {
      break
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains $chain $members
}

# Count the links that change clock leaf
proc leaf_changes {members} {
  set count 0
  set previous ""
  foreach inst $members {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr count
    }
    set previous $leaf
  }
  return $count
}

# Group each chain's flops by clock leaf
# Flops on one leaf share every buffer of the tree, so a shift link between them
# sees almost no skew and needs no hold cell. Groups follow the stitched order by
# their middle member, so the chain still runs along the die, and each chain keeps
# its first and last flop at its pins.
set new_chains {}
foreach {chain members} $chains {
  if {[llength $members] < 3} {
    lappend new_chains $chain $members
    continue
  }
  set first [lindex $members 0]
  set last [lindex $members end]
  set groups [dict create]
  set index 0
  foreach inst [lrange $members 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list [incr index] $inst]
  }
  set ranked {}
  dict for {leaf entries} $groups {
    set middle [lindex [lindex $entries [expr {[llength $entries] / 2}]] 0]
    if {$leaf eq [[[$first findITerm CLK] getNet] getName]} {
      set middle -1
    } elseif {$leaf eq [[[$last findITerm CLK] getNet] getName]} {
      set middle [expr {[llength $members] + 1}]
    }
    lappend ranked [list $middle [lmap entry $entries {lindex $entry 1}]]
  }
  set order [list $first]
  foreach group [lsort -integer -index 0 $ranked] {
    lappend order {*}[lindex $group 1]
  }
  lappend order $last
  lappend new_chains $chain $order
}

# Relink the scan inputs
# A link that stays keeps its wire and buffers. A scan input that moves is taken
# straight from its new predecessor's output.
set relinked 0
set changes_before 0
set changes_after 0
foreach {chain members} $chains {chain_again order} $new_chains {
  incr changes_before [leaf_changes $members]
  incr changes_after [leaf_changes $order]
  set predecessor [dict create]
  for {set index 1} {$index < [llength $members]} {incr index} {
    dict set predecessor [[lindex $members $index] getName] [lindex $members [expr {$index - 1}]]
  }
  for {set index 1} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set previous [lindex $order [expr {$index - 1}]]
    if {[dict get $predecessor [$inst getName]] eq $previous} {
      continue
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$previous findITerm QN] getNet]
    incr relinked
  }
}

# Remove shift wire buffers that now drive nothing
set removed 0
set progress 1
while {$progress} {
  set progress 0
  dict for {name buffer} $wire_buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    dict unset wire_buffers $name
    incr removed
    set progress 1
  }
}
puts "Scan links relinked by clock leaf: $relinked, wire buffers removed: $removed"
puts "Scan links that change clock leaf: $changes_before before, $changes_after after"
