# Clock trees and repair

set flow_dir [file dirname [file normalize [info script]]]
set stage_input_db $::env(LAYOUT_DIR)/3_place_detail.odb
set stage_corners 1
source $flow_dir/open.tcl
source $flow_dir/stage_report.tcl
set block [ord::get_db_block]
set step_counts [list placed [dict get [instance_counts $block] budget]]

# Take the macro clock pins off their clocks
# The builder would put every SRAM on a macro tree of its own, clocked well ahead
# of the registers. The pins go back on the register trees once these are built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in $clock_ports} {
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Macro clock pins taken off: [llength $macro_clock_pins]"

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -apply_ndr none {*}$tree_options
lappend step_counts tree [dict get [instance_counts $block] budget]

# Classify the nets of each tree
# A leaf net drives register clock pins, and every other net of the tree is trunk.
proc is_repeater {inst} {
  return [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
}
proc tree_nets {port} {
  global block
  set leaves {}
  set trunk {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        set drives_sinks 1
      }
    }
    if {$drives_sinks} {
      lappend leaves $net
    } else {
      lappend trunk $net
    }
  }
  return [list $leaves $trunk]
}

# Hang each macro clock pin on its register tree
# Each pin gets a buffer of its own at the pin, fed from the net that feeds the
# nearest leaf buffer (or from higher up, as macro_clock_levels sets), so the
# SRAM clock arrives with the lane registers. Hung straight on a tree net, a pin
# slowed the registers of its branch by up to 50 ps.
foreach entry $macro_clock_pins {
  lassign $entry iterm port
  lassign [tree_nets $port] leaves trunk
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [[[$driver getInst] findITerm A] getNet]
    }
  }
  for {set level 1} {$best ne "" && $level < $macro_clock_levels} {incr level} {
    set driver [$best getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set best [[[$driver getInst] findITerm A] getNet]
  }
  if {$best eq ""} {
    set best [[$block findBTerm $port] getNet]
  }
  $iterm connect $best
  set dbu [$block getDefUnits]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name clkmacro -net_name clkmacro
  puts [format "%-32s on %-24s %.1f um from the nearest leaf buffer" \
    [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Order the scan chains by clock leaf
# Shift links between flops on different leaves took most of the scan hold cells.
source $flow_dir/scan_reorder.tcl

# Put the tree's buffers into the regions of their sinks
# The placer keeps every cell that is not a member out of a region, and the port
# sites are regions. The leaf buffers of the port sites' registers were pushed to
# the sites' edges, up to 72 um from their sinks, which gave 82 ps of clock slew
# on rx_clk2 and 64 ps of core_clk skew (run 08). Each leaf buffer goes to the
# centre of its sinks and joins the region that holds most of them; a buffer
# higher up joins a region when all that it drives is in it. The SRAM clock
# buffers stay at their pins.
proc sink_region {net} {
  set count 0
  set votes [dict create]
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return {}
    }
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
    incr count
    set group [$inst getGroup]
    dict incr votes [expr {$group eq "NULL" ? "" : [$group getName]}]
  }
  if {$count == 0} {
    return {}
  }
  set best ""
  set best_votes 0
  dict for {name number} $votes {
    if {$number > $best_votes} {
      set best $name
      set best_votes $number
    }
  }
  return [list $best $best_votes $count [expr {round($x / $count)}] [expr {round($y / $count)}]]
}
set region_moves 0
set region_joins 0
foreach port $clock_ports {
  lassign [tree_nets $port] leaves trunk
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    lassign [sink_region $net] name votes count x y
    if {$count eq "" || $count == 0} {
      continue
    }
    $inst setLocation $x $y
    incr region_moves
    if {$name ne "" && 2 * $votes > $count} {
      [$block findGroup $name] addInst $inst
      incr region_joins
    }
  }
  foreach net [lreverse $trunk] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    lassign [sink_region $net] name votes count x y
    if {$name ne "" && $votes == $count} {
      [$block findGroup $name] addInst $inst
      incr region_joins
    }
  }
}
# An SRAM clock buffer stands at its pin, and joins the region that holds the
# pin: the elastic buffers' read clock buffers had been pushed out of their
# port sites, and their pins saw 61 ps of slew at SS.
foreach inst [$block getInsts] {
  if {![string match clkmacro* [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr region_joins
        break
      }
    }
    if {[$inst getGroup] ne "NULL"} {
      break
    }
  }
}
puts "Leaf buffers moved to their sinks: $region_moves; tree buffers in regions: $region_joins"

# Spread the tree's buffers
# The builder leaves the leaf buffers of a branch beside the buffer that drives
# them, and up to twenty of them stood in a few square microns at the bank
# corners, where the static drop reached 4.5% (run 06). Padding on each side
# spreads every group over more rows and sites, the macro clock buffers too.
set tree_buffers [get_cells $tree_buffer_pattern]
set_placement_padding -instances $tree_buffers -left $tree_buffer_padding -right $tree_buffer_padding
detailed_placement
puts "Tree buffers padded: [llength $tree_buffers]"

# Give the trunk its wide rule
# Trunk nets run from the clock pins to the bands, lanes and port sites. Leaf
# nets keep the default rule, since they are short and many.
create_ndr -name $trunk_rule -width *$trunk_width_factor -spacing *$trunk_spacing_factor
set trunk_count 0
foreach port $clock_ports {
  lassign [tree_nets $port] leaves trunk
  foreach net $trunk {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    incr trunk_count
  }
}
puts "Trunk nets with $trunk_rule: $trunk_count"

# Time with the built tree
read_tree_constraints
estimate_parasitics -placement
set tree_figures [clock_figures $clock_ports]
print_clock_figures stdout $tree_figures
report_worst_slack -max
report_worst_slack -min

# Repair setup
repair_timing -setup -setup_margin $setup_margin
lappend step_counts setup [dict get [instance_counts $block] budget]

# Repair hold with the delay cells
# The HB cells are barred everywhere else, because setup repair takes them as
# small buffers.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $hold_cells
lappend step_counts hold [dict get [instance_counts $block] budget]

# Strengthen the ToD fan-out
# Each Gray bit of the ToD capture register fans out to the synchronizers of all
# five domains, 63 um away. Repair had buffered each bit with small cells of its
# own choice, and the bits' delays spread over 180 ps at SS against the 150 ps
# of the plan (run 06). Every buffer and inverter between the capture register
# and the synchronizers takes one strong size.
set tod_resized 0
foreach inst [$block getInsts] {
  if {![string match $tod_capture_flops [plain_name $inst]]} {
    continue
  }
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        set strong $tod_fanout_buffer
      } elseif {[string match INV* $master]} {
        set strong $tod_fanout_inverter
      } else {
        continue
      }
      if {$master ne $strong} {
        $load swapMaster [[ord::get_db] findMaster $strong]
        incr tod_resized
      }
      lappend queue [[$load findITerm Y] getNet]
    }
  }
}
puts "ToD fan-out cells resized: $tod_resized"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Save the stage
write_db $layout_dir/4_cts.odb

# Report the stage
estimate_parasitics -placement
set figures [clock_figures $clock_ports]
set channel [open $layout_dir/4_cts_clocks.rpt w]
print_clock_figures $channel $figures
close $channel
print_clock_figures stdout $figures
report_checks -path_delay max -group_path_count 5 -format end > $layout_dir/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $layout_dir/4_cts_paths.rpt
report_checks -path_delay max >> $layout_dir/4_cts_paths.rpt
report_checks -path_delay min >> $layout_dir/4_cts_paths.rpt
set counts [instance_counts $block]
set summary [list \
  instances [dict get $counts instances] \
  instances_without_taps [dict get $counts budget] \
  hold_cells [dict get $counts hold_cells]]
foreach {step count} $step_counts {
  lappend summary count_after_$step $count
}
lappend summary {*}[timing_summary]
write_summary $layout_dir/4_cts.rpt $summary
