# Global placement, scan stitching and placement repair

set flow_dir [file dirname [file normalize [info script]]]
set stage_input_db $::env(LAYOUT_DIR)/1_floorplan.odb
source $flow_dir/open.tcl
source $flow_dir/scan_rules.tcl

# Place for timing with the scan inputs still open
# The placer's own buffering is thrown away, because it builds fanout chains on
# the wide select nets and the repairs below buffer the same nets again.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow $placer_keeps_repairs

# Stitch chains by location, then place again
source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow $placer_keeps_repairs

# Return the scan_out gates to their pins
# The placer pulls each gate towards its chain's last flop, which may lie across
# the die, so the gate goes back and the shift wire is buffered instead.
foreach entry $scan_out_gates {
  lassign $entry gate x y
  $gate setLocation $x $y
}

# Buffer the ports
# Every switching port gets a buffer of its own, so that the outside load and
# driver see one cell and the logic behind it sees one pin.
buffer_ports -inputs -outputs

# Keep the port buffers
# Setup repair would otherwise take the buffers of the reset inputs out again.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
    incr port_buffers
  }
}
puts "Port buffers kept: $port_buffers"

# Fan the ToD Gray bits out, one buffer a receiving flop
source $flow_dir/tod_fanout.tcl

# Repair slew, load and fanout
estimate_parasitics -placement
if {$max_fanout > 0} {
  set_max_fanout $max_fanout [current_design]
}
repair_design

# Report timing after placement
estimate_parasitics -placement
report_wns
report_tns

# Save global placement
write_db $layout_dir/2_place_global.odb
