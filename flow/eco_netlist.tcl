# Functional ECO: netlist edit and placement of the new cells

set flow_dir [file dirname [file normalize [info script]]]
set stage_input_db $::env(ECO_START_DB)
source $flow_dir/open.tcl
source $flow_dir/scan_rules.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the patch
# eco_removed_registers, eco_new_registers, eco_cells and eco_endpoints come
# from the comparison of the frozen and the changed netlists.
source $::env(ECO_PATCH)
puts "ECO patch: [llength $eco_removed_registers] registers to remove, [llength $eco_new_registers] to add,\
  [llength $eco_cells] cells to add, [llength $eco_endpoints] endpoints to reconnect"

# Take out the fill
remove_fillers

# Find cells and nets by their plain names
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain_name $inst] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain_name $net] $net
}
proc find_instance {name} {
  global instances
  if {![dict exists $instances $name]} {
    utl::error FLW 60 "ECO: no cell $name in the layout."
  }
  return [dict get $instances $name]
}
proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

# Find the next scan input from a flop's output
# The shift wire may pass buffers of earlier repairs, so the walk goes through
# buffers and inverters only.
proc is_scan_flop {inst} {
  global scan_flop_base
  return [string match "${scan_flop_base}_*" [[$inst getMaster] getName]]
}
proc scan_successor {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {([is_scan_flop $inst] && $pin eq "SI") || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 61 "ECO: the shift wire from [$net getName] reaches [llength $found] scan inputs."
  }
  return [lindex $found 0]
}

# Close each chain over its removed flops
# The removed flop's scan input net goes straight on to the next scan input, and
# the shift buffers behind the flop are swept with the dead logic.
set relinked 0
set loose_nets {}
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}
foreach name $eco_removed_registers {
  set inst [find_instance $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend loose_nets [$iterm getNet]
    }
    touch [$iterm getNet]
  }
  if {[is_scan_flop $inst]} {
    set previous [[$inst findITerm SI] getNet]
    set next [scan_successor [[$inst findITerm QN] getNet]]
    lappend loose_nets [$next getNet]
    touch [$next getNet]
    touch $previous
    $next disconnect
    $next connect $previous
    incr relinked
  }
  dict unset instances $name
  odb::dbInst_destroy $inst
}
puts "ECO: [llength $eco_removed_registers] registers removed, $relinked chain links closed"

# Free the endpoints that take new cones
set freed 0
set new_names [lmap entry $eco_new_registers {lindex $entry 0}]
foreach entry $eco_endpoints {
  lassign $entry name pin target
  if {$name in $new_names} {
    continue
  }
  set iterm [[find_instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 62 "ECO: cell $name has no pin $pin."
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend loose_nets [$iterm getNet]
    touch [$iterm getNet]
  }
  $iterm disconnect
  incr freed
}
puts "ECO: $freed endpoint pins freed"

# Add the new registers as scan flops
# A register of the changed units is created as the scan twin of the flop that
# synthesis chose, unless it is a synchronizer stage.
set scan_en_net [[$block findBTerm scan_en] getNet]
set new_cells {}
set groups [dict create]
foreach entry $eco_new_registers {
  lassign $entry name master clock_kind clock_source region
  set master_object [[ord::get_db] findMaster $master]
  if {![scan_sync_flop $name] && [string match $scan_swap_masters $master]} {
    regexp {_ASAP7_75t_(\w+)$} $master -> vt
    set master_object [[ord::get_db] findMaster ${scan_flop_base}_ASAP7_75t_$vt]
  }
  if {$master_object eq "NULL"} {
    utl::error FLW 63 "ECO: no master for new register $name ($master)."
  }
  set inst [odb::dbInst_create $block $master_object [escaped $name]]
  dict set instances $name $inst
  lappend new_cells $inst
  dict set groups [$inst getId] $region
}

# Make a net for a target
proc target_net {target} {
  global block nets
  lassign $target kind name pin
  switch $kind {
    net {
      if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block [escaped $name]]
      }
      return [dict get $nets $name]
    }
    output {
      set iterm [[find_instance $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 64 "ECO: cell $name has no pin $pin."
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[escaped $name]_$pin"]
        $iterm connect $net
        dict set nets [plain_name $net] $net
      }
      return $net
    }
    default {
      utl::error FLW 65 "ECO: a target of kind $kind is not handled."
    }
  }
}

# Add the new gates of the changed cones
foreach entry $eco_cells {
  lassign $entry name master outputs inputs region
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    utl::error FLW 66 "ECO: no master $master."
  }
  set inst [odb::dbInst_create $block $master_object $name]
  dict set instances $name $inst
  lappend new_cells $inst
  dict set groups [$inst getId] $region
  foreach {pin net_name} $outputs {
    [$inst findITerm $pin] connect [target_net [list net $net_name]]
  }
  foreach {pin target} $inputs {
    [$inst findITerm $pin] connect [target_net $target]
  }
}

# Connect the endpoints to their new cones
foreach entry $eco_endpoints {
  lassign $entry name pin target
  [[find_instance $name] findITerm $pin] connect [target_net $target]
}
puts "ECO: [llength $new_cells] cells added"

# Sweep the logic that drives nothing
# A cell is dead when none of its outputs has a load or a port. The sweep starts
# from the nets that lost a load and follows each dead cell's inputs.
proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCoreAutoPlaceable] || [$inst isDoNotTouch]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set swept 0
set queue $loose_nets
set seen_nets [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $seen_nets $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![is_dead $inst]} {
    continue
  }
  dict set seen_nets $net 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  dict unset instances [plain_name $inst]
  odb::dbInst_destroy $inst
  incr swept
}
set empty_nets 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
    incr empty_nets
  }
}
puts "ECO: $swept dead cells swept, $empty_nets empty nets removed"

# Check that every net with a load has a driver
set undriven 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {[$net getFirstOutput] eq "NULL" && [llength [$net getITerms]] > 0} {
    incr undriven
    if {$undriven <= 10} {
      puts "ECO: undriven net [plain_name $net]"
    }
  }
}
if {$undriven > 0} {
  utl::error FLW 73 "ECO: $undriven nets have loads but no driver."
}

# Check that no input is left open
set open_inputs 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [[$iterm getMTerm] getName]
      if {![is_scan_flop $inst] || $pin ni {SI SE CLK}} {
        incr open_inputs
        if {$open_inputs <= 10} {
          puts "ECO: open input [plain_name $inst]/$pin"
        }
      }
    }
  }
}
if {$open_inputs > 0} {
  utl::error FLW 67 "ECO: $open_inputs inputs are left open."
}

# Put each new cell into the region of its unit
foreach inst $new_cells {
  set region [dict get $groups [$inst getId]]
  if {$region ne ""} {
    set region_object [$block findRegion $region]
    if {$region_object eq "NULL"} {
      utl::error FLW 68 "ECO: no region $region."
    }
    [lindex [$region_object getGroups] 0] addInst $inst
  }
}

# Start each new cell at the centre of the placed cells it connects to
# Cells that connect only to new cells take the centre of those placed in an
# earlier round.
set pending $new_cells
for {set round 0} {$round < 50 && [llength $pending] > 0} {incr round} {
  set still {}
  foreach inst $pending {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ($round < 10 && [llength [$net getITerms]] > 64)} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    } else {
      lappend still $inst
    }
  }
  set pending $still
}
# A cell left over connects to new cells only: it starts at its region's centre
foreach inst $pending {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
  } else {
    set box [$block getCoreArea]
  }
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $pending] new cells started at the centre of their region"

# Place the new cells with every old cell locked
# Global placement spreads the new cells among the fixed ones, and detailed
# placement then gives them legal sites.
set new_ids [dict create]
foreach inst $new_cells {
  dict set new_ids $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_ids $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $locked] old cells locked"
global_placement -incremental -density $place_density
detailed_placement
check_placement -verbose

# Clock each new register from the nearest leaf of its clock
# A leaf is the output net of a tree buffer that drives flop clock pins of that
# clock; the register takes the leaf whose buffer stands nearest. With
# ECO_UNGATED_LEAVES set to 1, a leaf whose path to its clock port passes a
# clock gate is left out: a new register clocked by the port must not take the
# gate's enable. 1.1 was built without it and keeps its leaves.
proc gated_clock_leaf {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst findITerm ENA] ne "NULL"} {
      return 1
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return 0
    }
    set iterm $next
  }
  utl::error FLW 72 "ECO: clock path of [[$iterm getInst] getName] deeper than 64 cells."
}
set ungated_only [expr {[info exists ::env(ECO_UNGATED_LEAVES)] && $::env(ECO_UNGATED_LEAVES) eq "1"}]
set gated_leaves 0
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] && ![string match DFFHQN* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  if {$ungated_only && [gated_clock_leaf [$inst findITerm CLK]]} {
    dict set leaves [$net getName] [list $net "" 0 0]
    incr gated_leaves
    continue
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  dict set leaves [$net getName] [list $net $port {*}[[$driver getInst] getLocation]]
}
if {$ungated_only} {
  puts "ECO: $gated_leaves gated clock leaves left out"
}
foreach entry $eco_new_registers {
  lassign $entry name master clock_kind clock_source region
  if {$clock_kind ne "port"} {
    utl::error FLW 70 "ECO: new register $name is clocked by a gate, which the ECO does not handle."
  }
  set inst [find_instance $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net port leaf_x leaf_y
    if {$port ne $clock_source} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 71 "ECO: no leaf of $clock_source for $name."
  }
  [$inst findITerm CLK] connect $best
  touch $best
}

# Stitch each new scan flop in after the nearest scan flop of its clock
# The new flop takes over the link to that flop's successor, and its scan
# enable comes from the same net as that flop's. Flops are kept in 20 um bins.
set bin [expr {20 * $dbu}]
set bins [dict create]
foreach other [$block getInsts] {
  if {![is_scan_flop $other] || [[$other findITerm SI] getNet] eq "NULL"} {
    continue
  }
  lassign [$other getLocation] other_x other_y
  dict lappend bins "[scan_clock_port [$other findITerm CLK]] [expr {$other_x / $bin}] [expr {$other_y / $bin}]" $other
}
set stitched 0
foreach entry $eco_new_registers {
  lassign $entry name master clock_kind clock_source region
  set inst [find_instance $name]
  if {![is_scan_flop $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  for {set ring 0} {$ring < 20 && $best eq ""} {incr ring} {
    for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
      for {set j [expr {-$ring}]} {$j <= $ring} {incr j} {
        set key "$clock_source [expr {$x / $bin + $i}] [expr {$y / $bin + $j}]"
        if {![dict exists $bins $key]} {
          continue
        }
        foreach other [dict get $bins $key] {
          lassign [$other getLocation] other_x other_y
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 72 "ECO: no scan flop of $clock_source near $name."
  }
  set next [scan_successor [[$best findITerm QN] getNet]]
  set link [$next getNet]
  $next disconnect
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set output [target_net [list output $name QN]]
  $next connect $output
  touch $link
  touch $output
  touch [[$best findITerm SE] getNet]
  incr stitched
}
puts "ECO: $stitched new scan flops stitched"

# Record the chains as they now run
set report [open $layout_dir/scan_chains.txt w]
puts $report "# chain domain flops first last"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next [scan_successor $net]
    set inst [$next getInst]
    if {![is_scan_flop $inst]} {
      break
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  set domain [expr {[llength $members] ? [scan_clock_port [[lindex $members 0] findITerm CLK]] : "-"}]
  set first [expr {[llength $members] ? [plain_name [lindex $members 0]] : "-"}]
  set last [expr {[llength $members] ? [plain_name [lindex $members end]] : "-"}]
  puts $report "$chain $domain [llength $members] $first $last"
  puts "ECO: chain $chain ($domain) holds [llength $members] flops"
}
close $report

# Take the wires off every net that gained or lost a pin
# Nets of new cells are touched too, and the routing stage routes all of them.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set unwired 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "ECO: [dict size $touched] nets touched, wires taken off $unwired"

# Give the old cells back their status
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# List the new cells for the repair stages
# With ECO_REPAIR_SCOPE set to new, the stages after this one repair these cells
# and their nets only.
if {[info exists ::env(ECO_REPAIR_SCOPE)] && $::env(ECO_REPAIR_SCOPE) eq "new"} {
  set channel [open $layout_dir/eco_1_new_cells.txt w]
  foreach inst $new_cells {
    puts $channel [$inst getName]
  }
  close $channel
}

# Save the stage
write_db $layout_dir/eco_1_netlist.odb
write_verilog -remove_cells [concat $fill_cells $tap_master] $layout_dir/eco_1_netlist.v
puts "ECO netlist: [llength [$block getInsts]] instances, [llength $new_cells] added, $swept swept"
