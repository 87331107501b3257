#!/usr/bin/env tclsh
# Floorplan and scan check

set failures 0
proc result {name ok detail} {
  global failures
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
    puts "miss: $name"
  }
}
proc stop {message} {
  puts "FAIL $message"
  exit 2
}

# Read the arguments
array set option {--start "" --placed "" --settings ""}
foreach {key value} $argv {
  if {![info exists option($key)]} {
    stop "unknown option $key"
  }
  set option($key) $value
}
foreach key {--start --placed --settings} {
  if {$option($key) eq "" || ![file readable $option($key)]} {
    stop "cannot read $key '$option($key)'"
  }
}
if {[catch {source $option(--settings)} message]} {
  stop "cannot read settings: $message"
}

# Read cell sizes and pin directions from LEF
proc read_lef {path} {
  global cell_size cell_class pin_direction site_size
  set file [open $path]
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {set macro [lindex $words 1]; set pin ""}
      SITE {if {$macro eq ""} {set macro [lindex $words 1]; set pin ""}}
      SIZE {if {$macro ne ""} {set cell_size($macro) [list [lindex $words 1] [lindex $words 3]]}}
      CLASS {if {$macro ne "" && $pin eq ""} {set cell_class($macro) [lrange $words 1 end-1]}}
      PIN {set pin [lindex $words 1]}
      DIRECTION {if {$pin ne ""} {set pin_direction($macro,$pin) [lindex $words 1]}}
      END {if {[lindex $words 1] eq $pin} {set pin ""} elseif {[lindex $words 1] eq $macro} {set macro ""}}
    }
  }
  close $file
}
foreach lef [concat $cell_lef_files $macro_lef_files] {
  if {[catch {read_lef $lef} message]} {
    stop "cannot read LEF $lef: $message"
  }
}
if {![info exists cell_size($site_name)]} {
  stop "no site $site_name in the cell LEF"
}

# Read one DEF into arrays named by prefix
# Records end at a semicolon; names lose the escapes of bus brackets.
proc read_def {path prefix} {
  upvar #0 ${prefix}_comp comp ${prefix}_pin pin ${prefix}_net net ${prefix}_rows rows ${prefix}_info info
  array set comp {}
  array set pin {}
  array set net {}
  set rows {}
  set info(units) 1000
  set info(wire_layers) {}
  set file [open $path]
  set text [read $file]
  close $file
  set section ""
  set record ""
  foreach line [split [string map {\\ {}} $text] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$section eq "" || $first eq "END"} {
      switch -- $first {
        UNITS {set info(units) [lindex $words 3]}
        DIEAREA {set info(die) [list [lindex $words 2] [lindex $words 3] [lindex $words 6] [lindex $words 7]]}
        ROW {lappend rows [list [lindex $words 3] [lindex $words 4] [lindex $words 7] [lindex $words 11]]}
        COMPONENTS - PINS - NETS {set section $first}
        END {set section ""}
      }
      continue
    }
    append record " " $line
    if {![string match "*;" [string trim $line]]} {
      continue
    }
    set words [regexp -all -inline {\S+} $record]
    set record ""
    set name [lindex $words 1]
    switch -- $section {
      COMPONENTS {
        set master [lindex $words 2]
        set place [lsearch -regexp $words {^(PLACED|FIXED|FIRM|COVER)$}]
        set halo [lsearch -exact $words HALO]
        set comp($name) [list $master \
          [expr {$place < 0 ? {} : [lrange $words [expr {$place + 2}] [expr {$place + 3}]]}] \
          [expr {$place < 0 ? {} : [lindex $words [expr {$place + 5}]]}] \
          [expr {$halo < 0 ? {} : [lrange $words [expr {$halo + 1}] [expr {$halo + 4}]]}]]
      }
      PINS {
        if {[lsearch -regexp $words {^(POWER|GROUND)$}] >= 0} {
          continue
        }
        set layer [lindex $words [expr {[lsearch -exact $words LAYER] + 1}]]
        set place [lsearch -regexp $words {^(PLACED|FIXED|COVER)$}]
        set pin($name) [list $layer [expr {$place < 0 ? {} : [lrange $words [expr {$place + 2}] [expr {$place + 3}]]}]]
      }
      NETS {
        set members {}
        set index 0
        set wires [lsearch -exact $words "+"]
        set connections [expr {$wires < 0 ? $words : [lrange $words 0 [expr {$wires - 1}]]}]
        while {[set index [lsearch -start $index -exact $connections "("]] >= 0} {
          if {[lindex $connections [expr {$index + 3}]] eq ")"} {
            lappend members [list [lindex $connections [expr {$index + 1}]] [lindex $connections [expr {$index + 2}]]]
          }
          incr index
        }
        set net($name) $members
        foreach keyword {ROUTED NEW FIXED} {
          set index 0
          while {[set index [lsearch -start $index -exact $words $keyword]] >= 0} {
            lappend info(wire_layers) [lindex $words [expr {$index + 1}]]
            incr index
          }
        }
      }
    }
  }
}
foreach {prefix key} {start --start placed --placed} {
  if {[catch {read_def $option($key) $prefix} message]} {
    stop "cannot read DEF $option($key): $message"
  }
  if {![info exists ${prefix}_info(die)] || [array size ${prefix}_comp] == 0} {
    stop "DEF $option($key) has no die area or no components"
  }
}
puts "Read [array size start_comp] components at placement start, [array size placed_comp] placed"

# Find the core from the rows
proc core_box {rows units} {
  global cell_size site_name
  set row_height [expr {int(round([lindex $cell_size($site_name) 1] * $units))}]
  set box {}
  foreach row $rows {
    lassign $row x y count step
    lassign $box x0 y0 x1 y1
    set width [expr {$count * $step}]
    set box [list \
      [expr {$x0 eq "" ? $x : min($x0, $x)}] [expr {$y0 eq "" ? $y : min($y0, $y)}] \
      [expr {$x1 eq "" ? $x + $width : max($x1, $x + $width)}] [expr {$y1 eq "" ? $y + $row_height : max($y1, $y + $row_height)}]]
  }
  return $box
}
proc cell_area {master} {
  global cell_size
  if {![info exists cell_size($master)]} {
    return -1
  }
  return [expr {[lindex $cell_size($master) 0] * [lindex $cell_size($master) 1]}]
}
proc is_macro {master} {
  global cell_class
  return [expr {[info exists cell_class($master)] && [lindex $cell_class($master) 0] eq "BLOCK"}]
}

# Check utilization at placement start
set units $start_info(units)
lassign [core_box $start_rows $units] core_x0 core_y0 core_x1 core_y1
set core_width [expr {($core_x1 - $core_x0) / double($units)}]
set core_height [expr {($core_y1 - $core_y0) / double($units)}]
set used 0.0
set unknown {}
foreach name [array names start_comp] {
  set area [cell_area [lindex $start_comp($name) 0]]
  if {$area < 0} {
    lappend unknown [lindex $start_comp($name) 0]
  }
  set used [expr {$used + max($area, 0)}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set target [expr {100.0 * $target_utilization}]
result utilization [expr {abs($utilization - $target) <= 1.0 && [llength $unknown] == 0}] \
  [format "%.2f%% against %.0f%% +/- 1 (%d unknown masters)" $utilization $target [llength [lsort -unique $unknown]]]

# Check the aspect ratio of the core
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
result aspect_ratio [expr {$aspect >= 1.0 && $aspect <= $aspect_limit}] \
  [format "%.3f x %.3f um, %.3f within 1..%.1f" $core_width $core_height $aspect $aspect_limit]

# Check macro keep-outs
set units $placed_info(units)
set halo_dbu [expr {int(round($macro_halo * $units))}]
set row_height [expr {int(round([lindex $cell_size($site_name) 1] * $units))}]
set missing {}
set macros {}
foreach name [array names placed_comp] {
  lassign $placed_comp($name) master location orient halo
  if {![is_macro $master]} {
    continue
  }
  lappend macros $name
  if {[llength $halo] != 4 || [tcl::mathfunc::min {*}$halo] < $halo_dbu} {
    lappend missing $name
    continue
  }
  lassign $location x y
  lassign $cell_size($master) width height
  if {$orient in {E W FE FW}} {
    lassign [list $width $height] height width
  }
  set box [list [expr {$x - $halo_dbu}] [expr {$y - $halo_dbu}] \
    [expr {$x + int(round($width * $units)) + $halo_dbu}] [expr {$y + int(round($height * $units)) + $halo_dbu}]]
  foreach row $placed_rows {
    lassign $row row_x row_y count step
    if {$row_x < [lindex $box 2] && $row_x + $count * $step > [lindex $box 0] && $row_y < [lindex $box 3] && $row_y + $row_height > [lindex $box 1]} {
      lappend missing "$name (row at $row_x $row_y)"
      break
    }
  }
}
result macro_keepouts [expr {[llength $macros] == 15 && [llength $missing] == 0}] \
  "[llength $macros] macros, halo $macro_halo um, misses: [expr {[llength $missing] ? [lrange $missing 0 3] : {none}}]"

# Check the bank rows and mirroring
# Pairs are bank0|bank1, bank2|bank3 south of the hub and bank4|bank5, bank6|bank7
# north of it. The west bank of a pair is mirrored so that its pins face the lane.
set wrong {}
for {set index 0} {$index < 8} {incr index} {
  set name "u_bank$index.u_macro"
  if {![info exists placed_comp($name)]} {
    lappend wrong "$name missing"
    continue
  }
  lassign $placed_comp($name) master location orient
  set bank_x($index) [lindex $location 0]
  set bank_y($index) [lindex $location 1]
  set expected [expr {$index % 2 == 0 ? "FN" : "N"}]
  if {$orient ne $expected} {
    lappend wrong "$name $orient (wants $expected)"
  }
}
if {[llength $wrong] == 0} {
  foreach {west east} {0 1 1 2 2 3 4 5 5 6 6 7} {
    if {$bank_x($west) >= $bank_x($east)} {
      lappend wrong "u_bank$west not west of u_bank$east"
    }
  }
  foreach south {0 1 2 3} {
    if {$bank_y($south) >= $bank_y([expr {$south + 4}])} {
      lappend wrong "u_bank$south not south of u_bank[expr {$south + 4}]"
    }
  }
}
result macro_orientation [expr {[llength $wrong] == 0}] \
  "west banks mirrored, pairs in order: [expr {[llength $wrong] ? $wrong : {yes}}]"

# Check pin sides and port order
lassign $placed_info(die) die_x0 die_y0 die_x1 die_y1
proc pin_side {name} {
  global placed_pin die_x0 die_y0 die_x1 die_y1
  lassign [lindex $placed_pin($name) 1] x y
  if {$x eq ""} {
    return unplaced
  }
  set gaps [list south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}] west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}]]
  set best ""
  foreach {side gap} $gaps {
    if {$best eq "" || $gap < $best_gap} {
      set best $side
      set best_gap $gap
    }
  }
  return $best
}
proc wanted_side {name} {
  if {[regexp {^(rx\d_|rx_clk\d|rx_rst_n\d)} $name]} {
    return south
  }
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> - chain]} {
    return [expr {$chain <= 4 ? "north" : ($chain == 9 ? "east" : "south")}]
  }
  if {[regexp {^(odu_|cfg_|core_clk|core_rst_n|scan_en)} $name]} {
    return north
  }
  if {[regexp {^tod_} $name]} {
    return east
  }
  return ""
}
set wrong {}
foreach name [lsort [array names placed_pin]] {
  set side [pin_side $name]
  set wanted [wanted_side $name]
  if {$wanted eq "" || $side ne $wanted} {
    lappend wrong "$name $side (wants [expr {$wanted eq {} ? {no rule} : $wanted}])"
  }
}
for {set port 0} {$port < 4} {incr port} {
  set low($port) ""
  set high($port) ""
  foreach name [array names placed_pin] {
    if {![regexp "^(rx${port}_|rx_clk$port\$|rx_rst_n$port\$)" $name] && $name ne "scan_in\[[expr {5 + $port}]\]" && $name ne "scan_out\[[expr {5 + $port}]\]"} {
      continue
    }
    set x [lindex $placed_pin($name) 1 0]
    set low($port) [expr {$low($port) eq "" ? $x : min($low($port), $x)}]
    set high($port) [expr {$high($port) eq "" ? $x : max($high($port), $x)}]
  }
}
for {set port 1} {$port < 4} {incr port} {
  set previous [expr {$port - 1}]
  if {$low($port) eq "" || $high($previous) eq "" || $high($previous) >= $low($port)} {
    lappend wrong "port $previous pins not west of port $port"
  }
}
set clock_x [lindex $placed_pin(core_clk) 1 0]
if {abs($clock_x - ($die_x0 + $die_x1) / 2.0) > 0.05 * ($die_x1 - $die_x0)} {
  lappend wrong "core_clk not at the north centre"
}
result pin_sides [expr {[llength $wrong] == 0}] \
  "[array size placed_pin] pins: [expr {[llength $wrong] ? [lrange $wrong 0 4] : {all on their sides, ports in order}}]"

# Build the connectivity of the placed design
foreach name [array names placed_net] {
  foreach member $placed_net($name) {
    lassign $member inst term
    if {$inst eq "PIN"} {
      set port_net($term) $name
    } else {
      set term_net($inst,$term) $name
      lappend inst_terms($inst) $term
    }
  }
}
proc output_pin {inst} {
  global placed_comp pin_direction inst_terms
  set master [lindex $placed_comp($inst) 0]
  foreach term $inst_terms($inst) {
    if {[info exists pin_direction($master,$term)] && $pin_direction($master,$term) eq "OUTPUT"} {
      return $term
    }
  }
  return ""
}
proc is_scan_flop {inst} {
  global placed_comp scan_flop_base
  return [string match "${scan_flop_base}_*" [lindex $placed_comp($inst) 0]]
}

# Trace a net back through buffers and inverters to the port that drives it
proc driving_port {net} {
  global placed_net term_net
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    set driver ""
    foreach member $placed_net($net) {
      lassign $member cell term
      if {$cell eq "PIN"} {
        return $term
      }
      if {[output_pin $cell] eq $term} {
        set driver $cell
      }
    }
    if {$driver eq "" || ![info exists term_net($driver,A)]} {
      return ""
    }
    set net $term_net($driver,A)
  }
  return ""
}

# Follow a net through buffers and inverters to the scan inputs and ports it reaches
# A port reached through an AND gate whose other input is scan_en is marked gated.
proc scan_sinks {net {gated 0}} {
  global placed_net placed_comp term_net
  set sinks {}
  foreach member $placed_net($net) {
    lassign $member inst term
    if {$inst eq "PIN"} {
      if {[string match "scan_out*" $term]} {
        lappend sinks [list PIN $term $gated]
      }
    } elseif {[is_scan_flop $inst] && $term eq "SI"} {
      lappend sinks [list $inst SI 0]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [lindex $placed_comp($inst) 0]] && $term eq "A"} {
      set output [output_pin $inst]
      if {$output ne "" && [info exists term_net($inst,$output)]} {
        lappend sinks {*}[scan_sinks $term_net($inst,$output) $gated]
      }
    } elseif {[regexp {^AND2} [lindex $placed_comp($inst) 0]] && $term eq "A"} {
      set output [output_pin $inst]
      set enable [expr {[info exists term_net($inst,B)] ? [driving_port $term_net($inst,B)] : ""}]
      if {$output ne "" && [info exists term_net($inst,$output)]} {
        lappend sinks {*}[scan_sinks $term_net($inst,$output) [expr {$enable eq "scan_en"}]]
      }
    }
  }
  return $sinks
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_port {inst} {
  global term_net placed_net inst_terms placed_comp pin_direction
  set net [expr {[info exists term_net($inst,CLK)] ? $term_net($inst,CLK) : ""}]
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    set driver ""
    foreach member $placed_net($net) {
      lassign $member cell term
      if {$cell eq "PIN"} {
        return $term
      }
      if {[output_pin $cell] eq $term} {
        set driver $cell
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [expr {[info exists term_net($driver,CLK)] ? "CLK" : "A"}]
    set net [expr {[info exists term_net($driver,$next)] ? $term_net($driver,$next) : ""}]
  }
  return ""
}

# Check scan chains and their clock domains
dict for {domain chains} $scan_domains {
  foreach chain $chains {
    set chain_domain($chain) $domain
  }
}
set wrong {}
set traced 0
set visited [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {![info exists port_net(scan_in\[$chain\])]} {
    lappend wrong "scan_in\[$chain\] unconnected"
    continue
  }
  set net $port_net(scan_in\[$chain\])
  set length 0
  set domains {}
  set ended 0
  for {set step 0} {$step < 1000000} {incr step} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      lappend wrong "chain $chain forks or stops after $length flops"
      break
    }
    lassign [lindex $sinks 0] inst term gated
    if {$inst eq "PIN"} {
      set ended [expr {$term eq "scan_out\[$chain\]" && $gated}]
      if {$term ne "scan_out\[$chain\]"} {
        lappend wrong "chain $chain ends at $term"
      } elseif {!$gated} {
        lappend wrong "chain $chain reaches $term without a scan_en gate"
      }
      break
    }
    if {[dict exists $visited $inst]} {
      lappend wrong "chain $chain loops at $inst"
      break
    }
    dict set visited $inst $chain
    if {[regexp {(^|\.)stage[12]($|[\[$])} $inst]} {
      lappend wrong "chain $chain holds synchronizer $inst"
    }
    lappend domains [clock_port $inst]
    incr length
    set net [expr {[info exists term_net($inst,QN)] ? $term_net($inst,QN) : ""}]
    if {$net eq ""} {
      lappend wrong "chain $chain stops at $inst"
      break
    }
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] > 1 || ($length > 0 && $domains ne $chain_domain($chain))} {
    lappend wrong "chain $chain mixes or misses its domain: $domains"
  }
  if {$ended} {
    incr traced
  }
  puts [format "     chain %d: %d flops, %s" $chain $length [expr {$length ? $domains : "feed-through"}]]
}
set stray 0
foreach name [array names placed_comp] {
  if {[is_scan_flop $name] && ![dict exists $visited $name]} {
    incr stray
  }
}
if {$stray > 0} {
  lappend wrong "$stray scan flops on no chain"
}
result scan_chains [expr {$traced == $scan_chain_count && [llength $wrong] == 0}] \
  "$traced of $scan_chain_count chains traced, gated by scan_en, each in one clock domain, no synchronizer: [expr {[llength $wrong] ? [lrange $wrong 0 4] : {yes}}]"

# Check signal routing layers
proc layer_number {layer} {
  return [expr {[regexp {^M(\d+)$} $layer -> number] ? $number : 99}]
}
lassign [split $signal_layers -] bottom top
set wrong {}
if {[layer_number $top] > 7} {
  lappend wrong "flow routes signals up to $top"
}
foreach name [array names placed_pin] {
  if {[layer_number [lindex $placed_pin($name) 0]] > 7} {
    lappend wrong "pin $name on [lindex $placed_pin($name) 0]"
  }
}
foreach layer [lsort -unique $placed_info(wire_layers)] {
  if {[layer_number $layer] > 7} {
    lappend wrong "signal wires on $layer"
  }
}
result routing_layers [expr {[llength $wrong] == 0}] \
  "signals on $signal_layers: [expr {[llength $wrong] ? [lrange $wrong 0 4] : {pins and wires within M1-M7}}]"

# Report the verdict
puts [expr {$failures ? "Floorplan check failed: $failures of 7 checks" : "Floorplan check passed: 7 checks"}]
exit [expr {$failures ? 1 : 0}]
