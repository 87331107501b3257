# Floorplan of ul_cwm

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/open.tcl
source $flow_dir/scan_rules.tcl
source $flow_dir/units.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site [[lindex [$db getLibs] 0] findSite $site_name]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Snap lengths to the placement grid
proc snap_x {value {mode round}} {
  global site_width
  return [expr "${mode}($value / $site_width) * $site_width"]
}
proc snap_y {value {mode round}} {
  global row_height
  return [expr "${mode}($value / $row_height) * $row_height"]
}
proc to_dbu {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}
proc master_size {master} {
  global dbu
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Find macros by master and name
set banks [dict create]
set buffers [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x256" && [regexp {u_bank(\d+)\.} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {g_port\[(\d+)\]\.u_eb\.} $name -> index]} {
    dict set buffers $index $inst
  } elseif {[regexp {^u_(hist|slotmap|credit)\.} $name -> unit]} {
    set hub_macro($unit) $inst
  }
}
if {[dict size $banks] != 8 || [dict size $buffers] != 4 || [array size hub_macro] != 3} {
  utl::error FLW 1 "Expected 8 banks, 4 elastic buffers and 3 hub memories, found [dict size $banks], [dict size $buffers] and [array size hub_macro]."
}
lassign [master_size [[dict get $banks 0] getMaster]] bank_width bank_height
lassign [master_size [[dict get $buffers 0] getMaster]] buffer_width buffer_height
foreach unit {hist slotmap credit} {
  lassign [master_size [$hub_macro($unit) getMaster]] hub_width($unit) hub_height($unit)
}

# Sum cell areas by band
# Flops that the scan swap will replace are counted at the scan flop's size, since
# utilization is judged on the scan-inserted netlist.
set scan_candidates [scan_swap_candidates $block $scan_swap_masters]
set scan_growth 0.0
foreach inst $scan_candidates {
  lassign [master_size [$inst getMaster]] width height
  lassign [master_size [scan_master_for $inst $scan_flop_base]] scan_width scan_height
  set scan_growth [expr {$scan_growth + $scan_width * $scan_height - $width * $height}]
}
foreach band {south hub north lane gap} {
  set band_area($band) 0.0
}
set macro_area 0.0
set unit_labels [label_units $block]
foreach inst [$block getInsts] {
  lassign [master_size [$inst getMaster]] width height
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    continue
  }
  set unit [expr {[dict exists $unit_labels [$inst getId]] ? [dict get $unit_labels [$inst getId]] : ""}]
  set band hub
  dict for {key prefixes} $band_units {
    foreach prefix $prefixes {
      if {[string match "$prefix*" $unit]} {
        set band $key
      }
    }
  }
  set band_area($band) [expr {$band_area($band) + $width * $height}]
}
set cell_area [expr {$band_area(south) + $band_area(hub) + $band_area(north) + $band_area(lane) + $band_area(gap) + $scan_growth}]
puts [format "Cells %.1f um2 (scan swap adds %.1f), macros %.1f um2" $cell_area $scan_growth $macro_area]
foreach band {south hub north lane gap} {
  puts [format "  band %-5s %10.1f um2" $band $band_area($band)]
}

# Size the lane channels
# Each channel holds its lane and five hold buffers on every input of the two banks
# beside it.
set bank_inputs 0
foreach mterm [[[dict get $banks 0] getMaster] getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
    incr bank_inputs
  }
}
lassign [master_size [$db findMaster $hold_buffer_master]] width height
set hold_area [expr {$hold_buffers_per_input * 2 * $bank_inputs * $width * $height}]
set lane_area [expr {$hold_area + $band_area(lane) / $lane_count}]
set channel_width [snap_x [expr {2 * $macro_halo + max($channel_min_width, $lane_area / ($bank_height * $channel_density))}] ceil]
set pair_gap [snap_x [expr {2 * $macro_halo + $channel_min_width}] ceil]
set row_width [expr {4 * $bank_width + 2 * $channel_width + $pair_gap}]
puts [format "Lane channel %.3f um for %.1f um2 (%d bank inputs), pair gap %.3f um, bank row %.3f um" \
  $channel_width $lane_area $bank_inputs $pair_gap $row_width]

# Find the minimum height of the stack
set bank_row_height [expr {$bank_height + 2 * $macro_halo}]
set south_min [snap_y [expr {$buffer_height + 2 * $macro_halo}] ceil]
set hub_min [snap_y [expr {max($hub_height(hist), $hub_height(slotmap), $hub_height(credit)) + 2 * $macro_halo}] ceil]
set north_min [snap_y $north_band_min ceil]
set height_min [expr {$south_min + $hub_min + $north_min + 2 * $bank_row_height}]

# Find the height that the stack needs at a given width
proc stack_height {width} {
  global bank_row_height band_area band_density south_min hub_min north_min
  set height [expr {2 * $bank_row_height}]
  foreach {band least} [list south $south_min hub $hub_min north $north_min] {
    set height [expr {$height + max($least, $band_area($band) / ($width * $band_density))}]
  }
  return $height
}

# Size the core from utilization
# The core is as square as the preferred aspect allows, and taller where the bands
# need height at their density. Taps scale with the outline, so their area is
# estimated from it and the size solved again until it settles.
lassign [master_size [$db findMaster $tap_master]] tap_width tap_height
set tap_area 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_area) / $target_utilization}]
  set narrowest [expr {max($row_width, sqrt($core_area / $aspect_limit))}]
  set core_width [expr {max($narrowest, sqrt($core_area / $aspect_preferred))}]
  while {$core_width > $narrowest && $core_area / $core_width < [stack_height $core_width]} {
    set core_width [expr {max($narrowest, $core_width - $site_width * 10)}]
  }
  set core_width [snap_x $core_width]
  set core_height [snap_y [expr {$core_area / $core_width}]]
  set rows [expr {$core_height / $row_height}]
  set tap_count [expr {6 * $rows + $rows / 2 * $core_width / (2 * $tap_distance)}]
  set tap_area [expr {$tap_count * $tap_width * $tap_height}]
}
if {$core_height < $height_min} {
  utl::warn FLW 2 [format "The macro stack needs %.1f um of height, more than the %.1f um that %.0f%% utilization gives, so the core is enlarged and utilization falls below target." \
    $height_min $core_height [expr {100 * $target_utilization}]]
  set core_height $height_min
  set core_width [snap_x [expr {max($row_width, $core_area / $core_height, $core_height / $aspect_limit)}] ceil]
}

# Keep the frozen outline
# After RTL freeze the core keeps its size whatever the cell area, so utilization
# moves instead of the die.
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
  puts [format "Core frozen at %.3f x %.3f um, %.2f%% utilization at the cell estimate" \
    $core_width $core_height [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]
}
puts [format "Core %.3f x %.3f um, aspect %.3f, estimated taps %.1f um2" \
  $core_width $core_height [expr {$core_height / $core_width}] $tap_area]

# Share the free height among the bands
# Each band gets its minimum, and the rest goes where its cells need it most.
set free_height [expr {$core_height - 2 * $bank_row_height}]
set band_min [dict create south $south_min hub $hub_min north $north_min]
set demand [expr {$band_area(south) + $band_area(hub) + $band_area(north)}]
if {$demand <= 0.0} {
  set spare [expr {($free_height - $south_min - $hub_min - $north_min) / 3.0}]
  foreach band {south hub north} {
    set band_height($band) [expr {[dict get $band_min $band] + $spare}]
  }
} else {
  set low 0.0
  set high [expr {$free_height / $demand * 10.0}]
  for {set step 0} {$step < 60} {incr step} {
    set scale [expr {($low + $high) / 2.0}]
    set total 0.0
    foreach band {south hub north} {
      set total [expr {$total + max([dict get $band_min $band], $scale * $band_area($band))}]
    }
    if {$total > $free_height} {
      set high $scale
    } else {
      set low $scale
    }
  }
  foreach band {south hub north} {
    set band_height($band) [expr {max([dict get $band_min $band], $low * $band_area($band))}]
  }
}
set band_height(south) [snap_y $band_height(south)]
set band_height(hub) [snap_y $band_height(hub)]
set band_height(north) [expr {$free_height - $band_height(south) - $band_height(hub)}]
set row_a_y [expr {$band_height(south) + $macro_halo}]
set hub_y [expr {$band_height(south) + $bank_row_height}]
set row_b_y [expr {$hub_y + $band_height(hub) + $macro_halo}]
puts [format "Bands: south %.2f, row A %.2f, hub %.2f, row B %.2f, north %.2f um" \
  $band_height(south) $bank_row_height $band_height(hub) $bank_row_height $band_height(north)]

# Create the die and rows
set core_x [snap_x $die_margin ceil]
set core_y [snap_y $die_margin ceil]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the bank rows
# The west bank of each pair is mirrored so that both pin edges face the lane channel.
set row_x [expr {$core_x + ($core_width - $row_width) / 2.0}]
set bank_x [lmap offset [list \
  0 \
  [expr {$bank_width + $channel_width}] \
  [expr {2 * $bank_width + $channel_width + $pair_gap}] \
  [expr {3 * $bank_width + 2 * $channel_width + $pair_gap}]] {snap_x [expr {$row_x + $offset}]}]
set bank_orient {MY R0 MY R0}
dict for {index inst} $banks {
  set column [expr {$index % 4}]
  set y [expr {$core_y + ($index < 4 ? $row_a_y : $row_b_y)}]
  place_macro -macro_name [$inst getName] -location [list [lindex $bank_x $column] $y] \
    -orientation [lindex $bank_orient $column]
}

# Place the hub memories at the ends of the hub band
# u_slotmap faces u_credit across a blocked routing channel.
set hub_x(hist) $core_x
set hub_x(slotmap) [snap_x [expr {$core_x + $core_width - $hub_width(slotmap)}] floor]
set hub_x(credit) [snap_x [expr {$hub_x(slotmap) - $pin_channel_width - $hub_width(credit)}] floor]
set hub_orient(hist) MY
set hub_orient(slotmap) R0
set hub_orient(credit) R0
foreach unit {hist slotmap credit} {
  set y [snap_y [expr {$core_y + $hub_y + ($band_height(hub) - $hub_height($unit)) / 2.0}]]
  place_macro -macro_name [$hub_macro($unit) getName] -location [list $hub_x($unit) $y] \
    -orientation $hub_orient($unit)
}

# Lay out the port sites in the south band
set site_span [snap_x [expr {($core_width - $tod_zone_width) / 4.0}] floor]
set tod_x0 [expr {$core_x + 2 * $site_span}]
set tod_x1 [expr {$core_x + $core_width - 2 * $site_span}]
for {set port 0} {$port < 4} {incr port} {
  set offset [expr {$port < 2 ? $port * $site_span : $core_width - (4 - $port) * $site_span}]
  set port_x0($port) [expr {$core_x + $offset}]
  set port_x1($port) [expr {$port_x0($port) + $site_span}]
}

# Place each elastic buffer at its port pins
dict for {port inst} $buffers {
  set x [snap_x [expr {($port_x0($port) + $port_x1($port) - $buffer_width) / 2.0}]]
  place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation R0
}

# Fix macros and set their keep-outs
set halo [to_dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# Insert taps
# Rows are cut at each macro's own halo. Rows too short for useful cells between
# macros are removed, and every row keeps a tap cell at both ends.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0 -row_min_width $row_min_length

# Block the routing channel at u_slotmap pins
set credit_y [lindex [$hub_macro(credit) getLocation] 1]
set channel_box [list \
  [expr {$hub_x(credit) + $hub_width(credit)}] [expr {double($credit_y) / $dbu - $macro_halo}] \
  $hub_x(slotmap) [expr {double($credit_y) / $dbu + $hub_height(credit) + $macro_halo}]]
create_blockage -region $channel_box

# Thin the cells at the lane channel mouths
# Wires between the bands and the bank pins leave each channel at both ends. The
# blockages stop short of the row ends, because tap cells there may not lie under
# a blockage.
set mouth [expr {2 * $macro_halo}]
set row_end [expr {$macro_halo + 4 * $site_width}]
foreach column {0 2} {
  set x0 [expr {[lindex $bank_x $column] + $bank_width + $row_end}]
  set x1 [expr {[lindex $bank_x [expr {$column + 1}]] - $row_end}]
  foreach bank_y [list $row_a_y $row_b_y] {
    foreach y [list [expr {$core_y + $bank_y}] [expr {$core_y + $bank_y + $bank_height - $mouth}]] {
      create_blockage -region [list $x0 $y $x1 [expr {$y + $mouth}]] -max_density $channel_mouth_density
    }
  }
}

# Group instances into placement regions
proc make_region {name boxes members} {
  global block
  if {[llength $members] == 0} {
    return
  }
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {to_dbu $value}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %-16s %5d instances in %s" $name [llength $members] \
    [join [lmap box $boxes {format "(%.2f %.2f) (%.2f %.2f)" {*}$box}] ", "]]
}

# Cut a hole out of a box
proc subtract_box {outer hole} {
  lassign $outer x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $outer]
  }
  set pieces {}
  if {$hx0 > $x0} {
    lappend pieces [list $x0 $y0 $hx0 $y1]
  }
  if {$hx1 < $x1} {
    lappend pieces [list $hx1 $y0 $x1 $y1]
  }
  if {$hy0 > $y0} {
    lappend pieces [list [expr {max($x0, $hx0)}] $y0 [expr {min($x1, $hx1)}] $hy0]
  }
  if {$hy1 < $y1} {
    lappend pieces [list [expr {max($x0, $hx0)}] $hy1 [expr {min($x1, $hx1)}] $y1]
  }
  return $pieces
}

# Collect the members of each region
set members [dict create]
dict for {id unit} $unit_labels {
  set inst [odb::dbInst_getInst $block $id]
  if {[regexp {^g_port\[(\d+)\]\.u_tod_sync$} $unit -> port]} {
    dict lappend members tod_sync_$port $inst
  } elseif {[regexp {^g_port\[(\d+)\]\.} $unit -> port]} {
    dict lappend members port_site_$port $inst
  } elseif {$unit eq "u_tod_sync_core"} {
    dict lappend members tod_sync_core $inst
  } elseif {$unit in {u_tod_capture u_tod_rst_sync}} {
    dict lappend members tod_capture $inst
  }
}
proc members_of {name} {
  global members
  return [expr {[dict exists $members $name] ? [dict get $members $name] : {}}]
}
proc members_area {name} {
  set area 0.0
  foreach inst [members_of $name] {
    lassign [master_size [$inst getMaster]] width height
    set area [expr {$area + $width * $height}]
  }
  return $area
}

# Size the ToD boxes to their cells
proc half_side {area} {
  global tod_group_size band_density
  return [snap_y [expr {max($tod_group_size, sqrt($area / $band_density)) / 2.0}] ceil]
}
foreach key {0 1 2 3} {
  set half($key) [half_side [members_area tod_sync_$key]]
}
set half(core) [half_side [members_area tod_sync_core]]
set half(capture) [half_side [members_area tod_capture]]

# Find the ToD crossing points
# Every ToD synchronizer sits at the same Manhattan distance from the capture
# register. The outer ports set that distance at their inner edges, the inner ports
# sit at their outer edges and make up the rest northwards, and the core copy lies
# straight north in the free column between the bank pairs.
set south_top [expr {$core_y + $band_height(south)}]
set capture_x [expr {($tod_x0 + $tod_x1) / 2.0}]
set capture_y [expr {$core_y + $band_height(south) / 2.0}]
set sync_x(0) [expr {$port_x1(0) - $half(0)}]
set sync_x(1) [expr {$port_x0(1) + $half(1)}]
set sync_x(2) [expr {$port_x1(2) - $half(2)}]
set sync_x(3) [expr {$port_x0(3) + $half(3)}]
set tod_distance [expr {max($capture_x - $sync_x(0), $sync_x(3) - $capture_x)}]
for {set port 0} {$port < 4} {incr port} {
  set rise [expr {$tod_distance - abs($sync_x($port) - $capture_x)}]
  set sync_y($port) [expr {min($south_top - $half($port), $capture_y + $rise)}]
}
set sync_x(core) $capture_x
set sync_y(core) [expr {$capture_y + $tod_distance}]
set sync_x(capture) $capture_x
set sync_y(capture) $capture_y
foreach key {0 1 2 3 core capture} {
  set tod_box($key) [list \
    [snap_x [expr {$sync_x($key) - $half($key)}]] [snap_y [expr {$sync_y($key) - $half($key)}]] \
    [snap_x [expr {$sync_x($key) + $half($key)}]] [snap_y [expr {$sync_y($key) + $half($key)}]]]
}

# Size each port site to its cells
# The placer keeps every other cell out of a region that holds cells, so a site
# takes no more of its band than its own cells need, less the box of its ToD
# synchronizer.
for {set port 0} {$port < 4} {incr port} {
  set width [expr {min($site_span, $buffer_width + 2 * $macro_halo + [members_area port_site_$port] / ($band_height(south) * $band_density))}]
  set middle [expr {($port_x0($port) + $port_x1($port)) / 2.0}]
  set site_box [list [snap_x [expr {$middle - $width / 2.0}]] $core_y [snap_x [expr {$middle + $width / 2.0}]] $south_top]
  make_region port_site_$port [subtract_box $site_box $tod_box($port)] [members_of port_site_$port]
  make_region tod_sync_$port [list $tod_box($port)] [members_of tod_sync_$port]
}
make_region tod_capture [list $tod_box(capture)] [members_of tod_capture]
make_region tod_sync_core [list $tod_box(core)] [members_of tod_sync_core]
puts [format "ToD synchronizers at %.2f um from the capture register" $tod_distance]

# Place pins
source $flow_dir/pins.tcl

# Build the power grid
source $flow_dir/power_grid.tcl

# Swap flops for scan flops
source $flow_dir/scan_swap.tcl

# Report the floorplan
set std_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  lassign [master_size [$inst getMaster]] width height
  set area [expr {$width * $height}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
set utilization [expr {($std_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
set report [open $layout_dir/1_floorplan.rpt w]
foreach {label value} [list \
  "die_um" [format "%.3f x %.3f" $die_width $die_height] \
  "core_um" [format "%.3f x %.3f" $core_width $core_height] \
  "aspect" [format "%.3f" [expr {$core_height / $core_width}]] \
  "cell_area_um2" [format "%.1f" $std_area] \
  "tap_area_um2" [format "%.1f" $tap_area] \
  "macro_area_um2" [format "%.1f" $macro_area] \
  "utilization_pct" [format "%.2f" [expr {100 * $utilization}]] \
  "target_pct" [format "%.2f" [expr {100 * $target_utilization}]] \
  "scan_flops" [llength $scan_candidates]] {
  puts $report "$label $value"
  puts "$label $value"
}
close $report

# Save the floorplan
write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
