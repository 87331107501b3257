# Pin placement

# Collect ports by name pattern, bus bits in index order
proc ports_matching {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}$" $name]} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend found [list [regsub {\[\d+\]$} $name {}] $index $name]
    }
  }
  return [lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] {lindex $entry 2}]
}

# Spread pins evenly along one edge between two coordinates
proc spread_pins {names edge from to} {
  global die_width die_height pin_layer_vertical pin_layer_horizontal pin_depth placed_pins
  set count [llength $names]
  set pitch [expr {($to - $from) / double($count)}]
  set position [expr {$from + $pitch / 2.0}]
  foreach name $names {
    switch $edge {
      south {set location [list $position 0]}
      north {set location [list $position $die_height]}
      east  {set location [list $die_width $position]}
    }
    set layer [expr {$edge eq "east" ? $pin_layer_horizontal : $pin_layer_vertical}]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDefUnits])}]
    set size [expr {$edge eq "east" ? [list $pin_depth $width] : [list $width $pin_depth]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set placed_pins $name $edge
    set position [expr {$position + $pitch}]
  }
}
set placed_pins [dict create]
set pin_margin [expr {2 * $macro_halo}]

# Place RU ports south in port order
for {set port 0} {$port < 4} {incr port} {
  set data [ports_matching "rx${port}_data\\\[\\d+\\\]"]
  set names [concat \
    [list "scan_in\[[expr {5 + $port}]\]"] \
    [lrange $data 0 31] \
    [ports_matching "rx${port}_(valid|sop|eop|err)"] \
    [ports_matching "rx${port}_mty\\\[\\d+\\\]"] \
    [list rx_clk$port rx_rst_n$port] \
    [lrange $data 32 end] \
    [list "scan_out\[[expr {5 + $port}]\]"]]
  spread_pins $names south [expr {$port_x0($port) + $pin_margin}] [expr {$port_x1($port) - $pin_margin}]
}

# Place configuration, core clock and egress north
# core_clk lies in the middle of the centre group, which gets one micron a pin.
set core_chains [dict get $scan_domains core_clk]
set centre_names {}
foreach chain $core_chains {
  lappend centre_names "scan_in\[$chain\]"
}
lappend centre_names scan_en core_clk core_rst_n
foreach chain $core_chains {
  lappend centre_names "scan_out\[$chain\]"
}
set centre [expr {$core_x + $core_width / 2.0}]
set centre_span [expr {double([llength $centre_names])}]
spread_pins [concat [ports_matching {cfg_data\[\d+\]}] [ports_matching {cfg_(valid|sop|eop|ready)}] [ports_matching {cfg_mty\[\d+\]}]] \
  north [expr {$core_x + $pin_margin}] [expr {$centre - $centre_span}]
spread_pins $centre_names north [expr {$centre - $centre_span / 2.0}] [expr {$centre + $centre_span / 2.0}]
spread_pins [concat [ports_matching {odu_(ready|valid|sop|eop)}] [ports_matching {odu_mty\[\d+\]}] [ports_matching {odu_data\[\d+\]}]] \
  north [expr {$centre + $centre_span}] [expr {$core_x + $core_width - $pin_margin}]

# Place ToD east beside the south band
set tod_names [concat [list tod_clk tod_rst_n] [ports_matching {tod_gray\[\d+\]}] [list {scan_in[9]} {scan_out[9]}]]
spread_pins $tod_names east [expr {$core_y + $macro_halo}] [expr {$core_y + $band_height(south) - $macro_halo}]

# Keep the pins of a frozen floorplan
# A release laid out anew inside the frozen outline takes each pin's layer,
# place and size from that floorplan's DEF, because the ToD pins follow the
# south band, whose height follows the netlist.
if {[info exists ::env(FROZEN_PINS_DEF)] && $::env(FROZEN_PINS_DEF) ne ""} {
  set channel [open $::env(FROZEN_PINS_DEF)]
  set def_text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units]
      || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $def_text -> pins_text]} {
    utl::error FLW 4 "$::env(FROZEN_PINS_DEF) holds no units or no pins."
  }
  set pin_pattern {- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;}
  set kept 0
  foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pin_pattern $pins_text] {
    if {![dict exists $placed_pins $name]} {
      continue
    }
    set location [list [expr {($x + ($x1 + $x2) / 2.0) / $def_units}] [expr {($y + ($y1 + $y2) / 2.0) / $def_units}]]
    set size [list [expr {($x2 - $x1) / double($def_units)}] [expr {($y2 - $y1) / double($def_units)}]]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr kept
  }
  if {$kept != [dict size $placed_pins]} {
    utl::error FLW 5 "$::env(FROZEN_PINS_DEF) places $kept of [dict size $placed_pins] pins."
  }
  puts "Kept $kept pins of $::env(FROZEN_PINS_DEF)"
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed_pins [$bterm getName]]} {
    utl::error FLW 3 "Port [$bterm getName] has no pin side."
  }
}
puts "Placed [dict size $placed_pins] pins"
