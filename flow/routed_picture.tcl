# Routed layout picture

source $::env(FLOW_SETTINGS)
set layout_dir $::env(LAYOUT_DIR)

# Read the routed design
# The timing views let the viewer tell logic cells from tree cells, so that the
# logic can be hidden under the clock routing.
read_lef $tech_lef
foreach lef [concat $cell_lef_files $macro_lef_files] {
  read_lef $lef
}
foreach lib [concat $lib_files $macro_lib_files] {
  read_liberty $lib
}
set def_file $layout_dir/6_final.def
if {![file isfile $def_file]} {
  puts "routed picture: FAIL missing file $def_file"
  exit 1
}
puts "routed picture: reading $def_file"
read_def $def_file

# Draw the macros and the clock trees
# Signal, supply and fill shapes are left out, because at README size they
# cover the trees.
set picture_width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set picture_width $::env(PICTURE_WIDTH)
}
set picture_file $layout_dir/ul_cwm_routed.png
if {[info exists ::env(PICTURE_FILE)]} {
  set picture_file $::env(PICTURE_FILE)
}
puts "routed picture: drawing $picture_file"
save_image -width $picture_width \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock true} \
  -display_option {Instances/StdCells/Combinational false} \
  -display_option {Instances/StdCells/Sequential false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Instances/Physical/Tie high/low} false} \
  $picture_file
