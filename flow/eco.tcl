# Routed ECO, fill and final views

set flow_dir [file dirname [file normalize [info script]]]
set stage_input_db $::env(LAYOUT_DIR)/5_route.odb
set stage_corners 1
source $flow_dir/open.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/router_retry.tcl
set block [ord::get_db_block]

# Add the shift mode's scenes when the modes are timed as sign-off reads them
# The func constraints hold scan_en at 0 and the shift constraints at 1, so the
# scan outputs are timed in shift alone and the repair below sees every path in
# the modes that time it. The flow's single mode leaves scan_en free instead,
# which times the scan outputs against core_clk.
set signoff_modes [expr {[info exists ::env(ECO_SIGNOFF_MODES)] && $::env(ECO_SIGNOFF_MODES)}]
if {$signoff_modes} {
  set_mode func
  set_mode shift
  define_scene shift_slow -mode shift -liberty [concat $lib_files $macro_lib_files]
  define_scene shift_fast -mode shift -liberty [concat $fast_lib_files $macro_lib_files]
  set_mode func
}

# Read the routes before the constraints
# The port delays refer to the register nearest the mean clock arrival, which
# the constraints pick when they are read. Picked before the extracted routes
# were read, it differed from sign-off's, and an rx input missed hold there.
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $layout_dir/5_route.spef
}
if {$signoff_modes} {
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/$mode.sdc
    if {[info exists ::env(ECO_EXTRA_SDC)]} {
      foreach file_name $::env(ECO_EXTRA_SDC) {
        read_sdc -mode $mode $file_name
      }
    }
  }
} else {
  read_tree_constraints
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Note where every cell stands
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}
set before [cell_places $block]

# Move the listed cells to the driver of their clock
# The netlist edit places a new register among the cells that it connects to.
# A synchronizer stage whose data come from afar then hangs far from its clock
# leaf, which slows that leaf's edge. ECO_LEAF_CELLS names such cells, which
# are moved onto their clock driver here and legalized with the repair.
if {[info exists ::env(ECO_LEAF_CELLS)]} {
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $::env(ECO_LEAF_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {!$matched || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$clock_pin getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        $inst setLocation {*}[[$driver getInst] getLocation]
        puts "ECO: [$inst getName] moved to its clock driver [[$driver getInst] getName]"
      }
    }
  }
}

# Keep the routed repair of an ECO to its new cells when the scope is new
# Every other cell keeps its master and its place.
set kept_cells {}
if {[info exists ::env(ECO_REPAIR_SCOPE)] && $::env(ECO_REPAIR_SCOPE) eq "new"} {
  set channel [open $layout_dir/5_route_new_cells.txt]
  set new_names [dict create]
  foreach name [split [string trim [read $channel]] \n] {
    dict set new_names $name 1
  }
  close $channel
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]
        && [[$inst getMaster] isCoreAutoPlaceable]} {
      $inst setDoNotTouch 1
      lappend kept_cells $inst
    }
  }
  puts "ECO: [llength $kept_cells] old cells kept as they are"
}

# Repair slew, setup and hold on the extracted routes
# Routed parasitics show the last slew and hold misses that the estimates of the
# earlier stages hid.
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
set_dont_use $hold_cells
set locked {}
foreach inst $kept_cells {
  $inst setDoNotTouch 0
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute every net of a new, moved or resized cell
set after [cell_places $block]
set touched_nets {}
dict for {name place} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $place} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched_nets] nets rerouted"
global_route -end_incremental

# Route the touched nets in detail
lassign [split $signal_layers -] bottom_layer top_layer
set router_violations [route_until_clean $layout_dir/6_final_drc.rpt $bottom_layer $top_layer 6]
puts "Router violations: $router_violations"

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the final views
# The database and DEF are written before extraction, which drops the router's
# patches.
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $layout_dir/6_final.v

# Extract parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/6_final.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $layout_dir/6_final.spef
}

# Repair the slews that the final routes show
# The router lengthens some of the nets that it takes round a crowded region,
# after the repair above has read their earlier routes, and a few then pass the
# slew limit. ECO_SLEW_ROUNDS sets the rounds of repair on the extracted routes
# (none unless given): each buffers or sizes the drivers of the nets that miss,
# legalizes the new cells with every other cell locked, reroutes the nets they
# touch and extracts again. A round runs only while a slew or load misses.
set slew_rounds [expr {[info exists ::env(ECO_SLEW_ROUNDS)] ? $::env(ECO_SLEW_ROUNDS) : 0}]
set slew_rounds_run 0
for {set round 1} {$round <= $slew_rounds} {incr round} {
  set slew_misses [sta::max_slew_violation_count]
  set load_misses [sta::max_capacitance_violation_count]
  puts "ECO slew round $round: $slew_misses slew and $load_misses load misses on the final routes"
  if {$slew_misses == 0 && $load_misses == 0} {
    break
  }
  incr slew_rounds_run
  remove_fillers
  set before_round [cell_places $block]
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before_round [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set after_round [cell_places $block]
  set round_nets [dict create]
  dict for {name place} $after_round {
    if {[dict exists $before_round $name] && [dict get $before_round $name] eq $place} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set round_nets [$net getName] $net
        dict set touched_nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $round_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO slew round $round: [expr {[dict size $after_round] - [dict size $before_round]}] cells added, [dict size $round_nets] nets rerouted"
  global_route -end_incremental
  set router_violations [route_until_clean $layout_dir/6_final_drc.rpt $bottom_layer $top_layer 6]
  puts "Router violations: $router_violations"
  set after $after_round
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_db $layout_dir/6_final.odb
  write_def $layout_dir/6_final.def
  write_verilog -remove_cells [concat $fill_cells $tap_master] $layout_dir/6_final.v
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $layout_dir/6_final.spef
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $layout_dir/6_final.spef
  }
}

# Report the stage
set figures [clock_figures $clock_ports]
set channel [open $layout_dir/6_final_clocks.rpt w]
print_clock_figures $channel $figures
close $channel
print_clock_figures stdout $figures
report_checks -path_delay max -group_path_count 5 -format end > $layout_dir/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $layout_dir/6_final_paths.rpt
report_checks -path_delay max >> $layout_dir/6_final_paths.rpt
report_checks -path_delay min >> $layout_dir/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -violators >> $layout_dir/6_final_paths.rpt

# Add the worst slack of each mode
set mode_figures {}
if {$signoff_modes} {
  foreach mode {func shift} {
    foreach {label delay} {setup max hold min} {
      set slacks [lmap scene [get_scenes -modes $mode] {sta::worst_slack_scene $scene $delay}]
      lappend mode_figures ${label}_wns_ps_$mode [format %.1f [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]]
    }
  }
}
set counts [instance_counts $block]
write_summary $layout_dir/6_final.rpt [list \
  instances [dict get $counts instances] \
  instances_without_fill_and_taps [dict get $counts budget] \
  hold_cells [dict get $counts hold_cells] \
  fill_cells [dict get $counts fill] \
  eco_cells_added [expr {[dict size $after] - [dict size $before]}] \
  eco_nets_rerouted [dict size $touched_nets] \
  {*}[timing_summary] \
  {*}$mode_figures \
  router_violations $router_violations \
  {*}[expr {$slew_rounds > 0 ? [list slew_rounds $slew_rounds_run] : {}}]]
