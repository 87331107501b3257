# ToD Gray fan-out: one buffer a receiving flop
#
# Each Gray bit of the ToD capture register reaches the first synchronizer flop
# of five domains, at equal wire length from the capture register. Left to
# repair, each bit's net was buffered in its own way, and the delays of the 80
# receiving flops spread over 212 ps at SS against the 150 ps of the plan. Here
# every receiving flop gets a buffer of its own just outside the capture
# register's region, on the side that faces the pin, and the buffer's net is
# kept from repair, so that each of the 80 paths is one buffer and one wire of
# about the same length.
#
# Sourced by place_global.tcl after the port buffers and before repair; needs
# block and the settings tod_capture_flops, tod_receiver_flops,
# tod_fanout_buffer and tod_fanout_offset.

set dbu [$block getDefUnits]
set capture_region [$block findRegion tod_capture]
if {$capture_region eq "NULL"} {
  utl::error FLW 30 "The floorplan has no tod_capture region."
}
set boundary [lindex [$capture_region getBoundaries] 0]
set box_x0 [expr {double([$boundary xMin]) / $dbu}]
set box_y0 [expr {double([$boundary yMin]) / $dbu}]
set box_x1 [expr {double([$boundary xMax]) / $dbu}]
set box_y1 [expr {double([$boundary yMax]) / $dbu}]
set centre_x [expr {($box_x0 + $box_x1) / 2.0}]
set centre_y [expr {($box_y0 + $box_y1) / 2.0}]

# Find the receiving D pins
set receivers {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  foreach pattern $tod_receiver_flops {
    if {[string match $pattern $name]} {
      lappend receivers $inst
      break
    }
  }
}
if {[llength $receivers] != $tod_receiver_count} {
  utl::error FLW 31 "Found [llength $receivers] ToD receiving flops, expected $tod_receiver_count."
}

# Tell whether a pin is fed from a capture flop, through buffers and inverters
proc fed_from_capture {iterm} {
  global tod_capture_flops
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match $tod_capture_flops [plain_name $inst]]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Find the pin on the receiving side where the bit arrives: the D pin, or the
# input of the gate that holds the synchronizer still while its domain waits
proc arrival_pin {inst} {
  set pin [$inst findITerm D]
  if {[fed_from_capture $pin]} {
    return $pin
  }
  set net [$pin getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL"} {
    return ""
  }
  set found {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [fed_from_capture $iterm]} {
      lappend found $iterm
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

set inserted 0
set moved_gates 0
foreach inst $receivers {
  set pin [arrival_pin $inst]
  if {$pin eq ""} {
    utl::error FLW 33 "[plain_name $inst]/D is not fed from a ToD capture flop through one gate at most."
  }

  # Put the buffer on the side of the region that faces the pin
  lassign [$inst getLocation] x y
  set dx [expr {double($x) / $dbu - $centre_x}]
  set dy [expr {double($y) / $dbu - $centre_y}]
  if {abs($dy) > abs($dx)} {
    set bx $centre_x
    set by [expr {$dy > 0 ? $box_y1 + $tod_fanout_offset : $box_y0 - $tod_fanout_offset}]
  } else {
    set bx [expr {$dx > 0 ? $box_x1 + $tod_fanout_offset : $box_x0 - $tod_fanout_offset}]
    set by $centre_y
  }
  set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  insert_buffer -buffer_cell $tod_fanout_buffer -load_pins [get_pins $pin_name] \
    -location [list $bx $by] -buffer_name tod_fanout -net_name tod_fanout
  set wire [$pin getNet]
  set buffer [[$wire getFirstOutput] getInst]
  if {![string match tod_fanout* [$buffer getName]]} {
    utl::error FLW 34 "No fan-out buffer was inserted before $pin_name."
  }
  $wire setDoNotTouch 1
  $buffer setDoNotTouch 1

  # Move a holding gate beside its flop
  # Left where the placer put it, the gate can sit beside the capture region
  # and drive the long wire itself, which repair then chains with weak
  # inverters. TOD_GATES_AT_RECEIVERS sets it beside the flop, so that the
  # buffer drives the wire, and keeps it.
  # The gate joins the flop's region, or legalization would take it back.
  set gate [$pin getInst]
  if {[info exists ::env(TOD_GATES_AT_RECEIVERS)] && $::env(TOD_GATES_AT_RECEIVERS) eq "1"
      && [$gate getName] ne [$inst getName]} {
    set gate_group [$gate getGroup]
    set flop_group [$inst getGroup]
    if {$gate_group ne "NULL"} {
      $gate_group removeInst $gate
    }
    if {$flop_group ne "NULL"} {
      $flop_group addInst $gate
    }
    $gate setLocation $x $y
    $gate setDoNotTouch 1
    incr moved_gates
  }
  incr inserted
}
puts "ToD fan-out buffers: $inserted, beside the capture region ($box_x0 $box_y0) ($box_x1 $box_y1)"
puts "ToD holding gates moved beside their flops: $moved_gates"
