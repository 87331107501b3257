# Detailed routing with retries

# List the signal nets that the router report names
proc violation_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set names [dict create]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[string match net:* $source]} {
        dict set names [string range $source 4 end] 1
      }
    }
  }
  close $channel
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

# Route in detail, and again while violations are left
# A call that leaves violations tends to rest on the same cells and pins in the
# next one. The signal nets of the violations therefore lose their wires and
# get new guides before each further call. A layout that routes clean at the
# first call makes no second one.
proc route_until_clean {report bottom_layer top_layer max_calls} {
  detailed_route -output_drc $report \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set violations [count_router_violations $report]
  for {set call 2} {$call <= $max_calls && $violations > 0} {incr call} {
    set nets [violation_nets $report]
    puts "Router violations after call [expr {$call - 1}]: $violations, [llength $nets] nets routed again"
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set violations [count_router_violations $report]
  }
  return $violations
}
