# Stage start

source $::env(FLOW_SETTINGS)
set layout_dir $::env(LAYOUT_DIR)

# Take the layout tool's own options
set tree_options {}
set hold_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set_thread_count $thread_count

# Drop the escapes that the database keeps in bus and array names
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Read physical views
read_lef $tech_lef
foreach lef [concat $cell_lef_files $macro_lef_files] {
  read_lef $lef
}

# Read timing views, macros last
# Stages after placement set stage_corners and time SS and FF together.
if {[info exists stage_corners] && $stage_corners} {
  define_corners slow fast
  foreach lib [concat $lib_files $macro_lib_files] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_lib_files $macro_lib_files] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $lib_files $macro_lib_files] {
    read_liberty $lib
  }
}

# Read the design
if {[info exists stage_input_db]} {
  read_db $stage_input_db
} else {
  read_verilog $::env(NETLIST)
  link_design $design_top
}
read_sdc $::env(SDC_FILE)

# Read the constraints that a release adds to both modes
proc read_extra_constraints {} {
  if {[info exists ::env(EXTRA_SDC)]} {
    foreach file_name $::env(EXTRA_SDC) {
      read_sdc $file_name
    }
  }
}
read_extra_constraints

# Leave scan_en free in the layout
# The func constraints hold scan_en at 0, which makes its buffer tree and the
# scan outputs constant, so that no repair would see their slew or buffer them.
# Its paths are timed in the shift mode at 5 ns, so they are false here.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
free_scan_enable

# Set wire parasitics
# The platform gives M8 and M9 no resistance, which stops power grid analysis.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Price clock wires as M5
# The platform's clock value of 51 ohm/um is that of the thin layers, while the
# tree is routed on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

# Bar cells and set routing layers
set_dont_use $dont_use_cells
if {[info exists stage_input_db]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
