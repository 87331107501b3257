# Functional ECO: repair of the new cones and routing of the touched nets

set flow_dir [file dirname [file normalize [info script]]]
set stage_input_db $::env(LAYOUT_DIR)/eco_1_netlist.odb
set stage_corners 1
source $flow_dir/open.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/router_retry.tcl
set block [ord::get_db_block]

# Time the modes as sign-off reads them when asked
# The func constraints hold scan_en at 0 and the shift constraints at 1, so the
# scan outputs are timed in shift alone and each repair below sees every path in
# the modes that time it. The flow's single mode leaves scan_en free instead,
# which times the scan outputs against core_clk.
set signoff_modes [expr {[info exists ::env(ECO_SIGNOFF_MODES)] && $::env(ECO_SIGNOFF_MODES)}]
if {$signoff_modes} {
  set_mode func
  set_mode shift
  define_scene shift_slow -mode shift -liberty [concat $lib_files $macro_lib_files]
  define_scene shift_fast -mode shift -liberty [concat $fast_lib_files $macro_lib_files]
  set_mode func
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

# Route globally for the timing of the new cones
# The old nets keep their wires, and the guides of every net give the estimates.
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
with_output_to_variable route_log {
  global_route -congestion_report_file $layout_dir/eco_2_congestion.rpt -allow_congestion -verbose
}
set overflow unknown
regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
puts $route_log
puts "ECO global route overflow: $overflow"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Note where every cell stands and what it is
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}
set before [cell_places $block]

# Keep repair to the nets that the ECO touched
# The nets that still have their wires are the untouched ones. Left free, slew
# and noise repair rebuffered long old nets near the new cells, and the reset
# input of port 0 then missed its 1 ns budget by 33 ps.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "ECO repair: [llength $kept_nets] untouched nets kept as they are"

# Keep repair to the new cells when the scope is new
# Sizing may otherwise reach into old cells on the paths of the new cones, and
# every cell it changes takes the wires off all of its nets.
set repair_scope [expr {[info exists ::env(ECO_REPAIR_SCOPE)] ? $::env(ECO_REPAIR_SCOPE) : "touched"}]
set kept_cells {}
if {$repair_scope eq "new"} {
  set channel [open $layout_dir/eco_1_new_cells.txt]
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
  puts "ECO repair: [llength $kept_cells] old cells kept as they are"
}

# Repair slew, setup and hold of the new cones
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $hold_cells

foreach net $kept_nets {
  $net setDoNotTouch 0
}
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}

# Legalize only the new, resized and repair cells
# The ECO's own cells start with eco_ (or stand in the list of new cells), and
# cells that repair added or resized differ from their place or master before
# repair. Every other cell is locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$repair_scope eq "new"} {
    set own [dict exists $new_names $name]
  } else {
    set own [string match eco_* $name]
  }
  set changed [expr {$own || ![dict exists $before $name]
                     || [lindex [dict get $before $name] 3] ne [[$inst getMaster] getName]}]
  if {!$changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off the nets of every cell that repair added, moved or resized
set after [cell_places $block]
set touched_nets 0
dict for {name place} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $place} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched_nets
    }
  }
}
puts "ECO repair: [expr {[dict size $after] - [dict size $before]}] cells added, wires taken off $touched_nets more nets"

# List the new and repair cells for the routed repair
if {$repair_scope eq "new"} {
  set channel [open $layout_dir/5_route_new_cells.txt w]
  dict for {name place} $after {
    if {[dict exists $new_names $name] || ![dict exists $before $name]} {
      puts $channel $name
    }
  }
  close $channel
}
global_route -end_incremental

# Route the nets without wires in detail
lassign [split $signal_layers -] bottom_layer top_layer
set router_violations [route_until_clean $layout_dir/5_route_drc.rpt $bottom_layer $top_layer 6]
puts "Router violations: $router_violations"
write_db $layout_dir/5_route.odb

# Extract for the routed repair that follows
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/5_route.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $layout_dir/5_route.spef
}
report_checks -path_delay max -group_path_count 5 -format end > $layout_dir/5_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $layout_dir/5_route_paths.rpt
report_check_types -max_slew -max_capacitance -violators >> $layout_dir/5_route_paths.rpt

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
write_summary $layout_dir/5_route.rpt [list \
  instances [dict get $counts instances] \
  hold_cells [dict get $counts hold_cells] \
  overflow $overflow \
  {*}[timing_summary] \
  {*}$mode_figures \
  router_violations $router_violations]
