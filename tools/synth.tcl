# Synthesis of ul_cwm

source $::env(FLOW_SETTINGS)
set out_dir $::env(SYNTH_DIR)
set_thread_count $thread_count

# Read libraries, macros last
read_liberty -dont_use $dont_use_cells {*}$lib_files
read_liberty {*}$macro_lib_files
read_lef $tech_lef {*}$cell_lef_files {*}$macro_lef_files

# Keep every register of the RTL
# Sign-off's RTL check and the equivalence check pair registers by name, so none may be
# merged, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the RTL
read_rtl -top $design_top {*}$::env(RTL_FILES)
link_design

# Hold hand-instantiated cells
# Synchronizer stages must never be merged or retimed, and the clock gates stay
# as instantiated even while their enables are still tied off.
set kept_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[regexp {(^|\.)(u_icg|stage[12](\[\d+\])?)($|\$)} [get_full_name $cell]]} {
    lappend kept_cells $cell
  }
}
if {[llength $kept_cells] > 0} {
  set_dont_touch $kept_cells
}
puts "Kept by hand: [llength $kept_cells] cells"

# Read constraints, then those that a release adds
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)
if {[info exists ::env(EXTRA_SDC)]} {
  foreach file_name $::env(EXTRA_SDC) {
    read_sdc -read_dir $::env(SDC_DIR) $file_name
  }
}

# Synthesize
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record -flat $out_dir/ul_cwm.registers.tsv
write_netlist -flat $out_dir/ul_cwm.v
